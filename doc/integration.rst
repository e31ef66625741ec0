=================
Chip integration
=================

Obihiro-PCE is handed to chip integration as one hard block, ``pce_top``, with the eight ``pce_bank``
partitions inside it. The block runs on one clock, ``clk``, at 709 ps in ``func`` and 5 ns in scan
shift (``shift``), and takes one supply pair through bumps on its own M8 and M9 grid. Ports, registers
and protocol are specified in ``interface.rst``. The figures below are of the block as built, release
1.5, each with the run that measured it.

Outline and pins
================

The die is 617.382 x 329.940 um (run R03) and a bank 140.454 x 140.670 um (run R05). Both outlines are
fixed from RTL freeze on (run R11). Banks 0 to 3 form the south row in orientation R0 and banks 4 to 7
the north row, mirrored about the x axis, so that every bank's pins face the spine between the rows. The
bank columns start at x = 10.368, 162.432, 314.496 and 466.560 um, the south row at y = 10.26 um and the
north row at y = 179.01 um (run R03).

Every signal pin lies on the die's edge. The west and east pins sit within the spine's height, and
``clk`` lies on the spine's centre line (run R18).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span
   * - west
     - ``clk``, ``rst_n``, ``in_valid``, ``in_sof``, ``in_sol``, ``in_pkt``, ``in_data[63:0]``,
       ``scan_en``, ``scan_in[31:0]``
     - 103
     - M4
     - y = 151 to 179 um
   * - east
     - ``est_valid``, ``est_sof``, ``est_rsp``, ``est_data[167:0]``, ``scan_out[31:0]``
     - 203
     - M4
     - y = 151 to 179 um
   * - south
     - ``ts_south[255:0]``
     - 256
     - M5
     - x = 209 to 408 um
   * - north
     - ``ts_north[255:0]``
     - 256
     - M5
     - x = 209 to 408 um

Release 1.5 places every signal pin from a table of release 1.3's top (``flow/pce_top_release/pins.txt``),
and sign-off's ``[frozen]`` check compares its ports, pins, pin order and outline with that table (run
R29), so it takes release 1.3's place on the logic die.

The block uses every layer up to M9, with signals up to M7 and the supply on M8 and M9 (run R14), so
the chip routes nothing across it. The block's LEF holds its pins and obstructions. The bank's 237
signal pins lie on its spine edge on M5 (run R18).

Port timing
===========

Every port is timed against ``clk`` at the slow corner (SS, 0.63 V, 100 C) for setup and at every
corner for hold, with 5% OCV derates on cells and wires and 25 ps of setup and 8 ps of hold
uncertainty. Port delays count from the mean clock arrival at the block's own registers, and the port
registers all lie within 35 ps of it. Every input is driven by a BUFx4_ASAP7_75t_R and every output
drives 5 fF.

================  =========  ============  ========  ========  ==============================
ports             direction  modes         max (ps)  min (ps)  note
================  =========  ============  ========  ========  ==============================
``in_*``          input      func, shift   285       0
``ts_south``      input      func, shift   390       0
``est_*``         output     func, shift   355       0
``ts_north``      output     func, shift   320       0
``scan_in``       input      shift         1,500     0         hold also in ``func``
``scan_out``      output     shift         1,500     0         hold also in ``func``
``rst_n``         input      func, shift   0         0         asynchronous, see below
``scan_en``       input      none          n/a       n/a       0 in ``func``, 1 in ``shift``
================  =========  ============  ========  ========  ==============================

``rst_n`` reaches only the clear pin of the reset synchronizer's first flop, so its path is bounded to
709 ps from the pin and has no hold check. It must be free of glitches and stay low across at least one rising edge of ``clk``.

The tightest port paths are ``ts_south`` into timestamp station 1. The top's worst slacks are
+19.4 ps of setup at SS and +5.9 ps of hold at FF, and read flat across both levels, where the
banks' registers join the mean clock arrival, the timestamp inputs keep +12.6 ps of setup and +21.4 ps
of hold at SS (run R29).

Bank port budgets
=================

Both sides of every bank port are registered, so the period is shared between the top's station and the
bank's port register. The budgets below hold at the bank's pins against the bank's own mean clock
arrival, in both orientations, with a BUFx4_ASAP7_75t_R driving every input and 5 fF on every output.
They are the bank's constraints (``constraints/pce_bank.sdc``), which meet its sign-off limits
(``signoff/pce_bank.toml``). A negative minimum lets an input change before the bank's mean arrival, or
holds an output after it.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - direction
     - modes
     - max (ps)
     - min (ps)
   * - ``seg_*``
     - ``seg_valid``, ``seg_pix[7:0]``, ``seg_cov[7:0]``, ``seg_row_valid``, ``seg_sof``,
       ``seg_blk_end``, ``seg_report``, ``seg_rd``, ``seg_rd_row[7:0]``, ``seg_rd_seg[1:0]``
     - input
     - func, shift
     - 450
     - 0
   * - ``cfg_*``
     - ``cfg_cap[8:0]``, ``cfg_threshold[15:0]``
     - input
     - func, shift
     - 450
     - 0
   * - ``rst_n``
     - ``rst_n``, synchronous at the bank
     - input
     - func, shift
     - 450
     - 0
   * - ``est_valid``
     - ``est_valid``
     - output
     - func, shift
     - 450
     - -10
   * - ``est_data``
     - ``est_data[167:0]``
     - output
     - func, shift
     - 300
     - -10
   * - ``scan_in``
     - ``scan_in[3:0]``
     - input
     - shift, hold also in func
     - 2,500
     - -20
   * - ``scan_out``
     - ``scan_out[3:0]``
     - output
     - shift, hold also in func
     - 2,500
     - -25
   * - ``scan_en``
     - ``scan_en``
     - input
     - held at 0 in func and 1 in shift
     - n/a
     - n/a
   * - ``clk``
     - ``clk``
     - clock
     - 709 ps in func, 5 ns in shift
     - n/a
     - n/a

``est_valid`` selects all 168 multiplexers of its station in the top, so it takes 450 ps outside the
bank. ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered at the bank's edge. The
budgets follow the ports as measured at all eight placements of the routed top (run R17), and release
1.5's top meets them at all eight, 160 of 160, with ``est_valid`` at least +37.3 ps inside the bank's
234 ps (run R29).

The budgets assume that the bank's registers see the clock when the top's stations do. In the routed
bank their mean arrival lies 238.8 ps after an ideal edge at its ``clk`` pin at SS, 168.0 ps at TT and
128.5 ps at FF, counting the BUFx4 that the bank's constraints put at that pin (run R29).

Clock
=====

The top's tree runs a trunk from the ``clk`` pin to the die centre and an H-tree along the spine to one
tap for each bank column, with taps of their own for the timestamp stations. The taps are balanced
against each bank's register insertion delay, which the bank's view script writes beside each timing
view (run R16), and trimmed after routing on the extracted wires, so that the registers on both sides
of every bank port are aligned. The mean clock arrival at the top's registers is 550.4 ps at SS,
413.5 ps at TT and 334.8 ps at FF (run R29). The hand-off SDC names the register nearest that mean at
every corner as the reference of its port delays.

Inside the bank the SRAMs are clocked from a buffer of their own at the ``clk`` pin, ahead of the
registers, so that their write data meets the macro's hold (run R16).

Power and IR drop
=================

The supply grid is on M8 and M9, joined through M7 to the banks' M6 straps and to the spine's rows. It
is fed from a bump array in which VDD and VSS columns alternate 27 um apart, so that each net has a bump
every 54 um in both directions. Each bump lands on a 16 um pad above M9 over the three M9 straps of its
net. The top's power grid script writes the feed points, five along each of those straps, into
``signoff/pce_top.power_sources.toml``, which the top's sign-off configuration takes as its supply
sources.

Static IR drop is limited to 3% per rail, 2.2% in the top and 0.8% inside the banks, because the drops
add. Each of the 96 SRAMs is taken as 2 mW on top of its Liberty power.

=================  ==================  =====================
level              power, workload     static IR drop
=================  ==================  =====================
``pce_bank``       59.4 mW (R29)       0.45%, 3.2 mV (R29)
``pce_top``        497.4 mW (R29)      1.37%, 9.6 mV (R29)
=================  ==================  =====================

A bank draws about 48.6 mW of its power in its SRAMs (run R29). The two drops add to 1.82% of the 3%
that the specification allows. The rows of the central channel, under the timestamp stations, have an
M7 strap of each net near each end (run R19).

Scan
====

The block has 32 scan chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 200 MHz with ``scan_en``
= 1. Chains 4b to 4b + 3 pass through the four chains of bank b and a share of the top's registers. In
shift mode the clock gates are forced on through their test enable and every SRAM is disabled. The
reset synchronizer is not scanned.

=========  ======  ==================================================
level      chains  flops per chain
=========  ======  ==================================================
pce_bank   4       772, 770, 770, 770 (run R29)
pce_top    32      868 to 872, each one bank chain and a share of the
                   top's 3,169 flops (run R29)
=========  ======  ==================================================

Every chain was shifted through on the routed netlists of both levels (run R29). The registers that
ECO 1 and ECO 2 added to release 1.0 (DROPPED and ERRORS bit 5) are ordinary flops of release 1.5's
netlist and are stitched with the rest. ASAP7's scan flop has only an inverting output, so every stage
inverts. One chain of the top has an odd length, and its port buffer at ``scan_out`` is an inverter,
so no chain inverts from ``scan_in`` to ``scan_out``, which the scan shift's ``scan_polarity`` item
checks. The reset synchronizer and the spare flops are on no chain (*Spare cells*).

Timestamp bus
=============

The 256-bit bus from the TDC array to the histogram engine enters at ``ts_south`` and leaves at
``ts_north`` exactly three cycles later, through three register stations and no other logic. The
stations sit at the south end of the central channel of the south bank row, in the spine at the die
centre, and at the north end of the central channel of the north row. They have no reset, so the bus
keeps flowing while the block is in reset, and the first three cycles of ``ts_north`` after power-up
are unknown. The neighbours own the pins' positions and the bus latency.

Spare cells
===========

Both levels carry spare cells, so that a later fix can be made in metal alone. In release 1.5 the
clusters are placed before the clock tree, so that the spare flops are sinks of the tree, and each
level has the same clusters as release 1.2 in kind and number (run R29). The bank's spares serve all
eight placements, and no fix has used any spare.

Each level has 32 clusters. A cluster holds one of each spare kind, all LVT, and its own ties:

==============  =========================  ======================================
kind            cell                       inputs tied
==============  =========================  ======================================
``inv2``        ``INVx2_ASAP7_75t_L``      low
``inv4``        ``INVx4_ASAP7_75t_L``      low
``buf2``        ``BUFx2_ASAP7_75t_L``      low
``buf4``        ``BUFx4_ASAP7_75t_L``      low
``nand2``       ``NAND2x1_ASAP7_75t_L``    high
``nor2``        ``NOR2x1_ASAP7_75t_L``     low
``aoi21``       ``AOI21x1_ASAP7_75t_L``    low
``oai21``       ``OAI21x1_ASAP7_75t_L``    high
``aoi22``       ``AOI22x1_ASAP7_75t_L``    low
``xor2``        ``XOR2x2_ASAP7_75t_L``     low
``sdfh``        ``SDFHx1_ASAP7_75t_L``     D, SI and SE low, clock on a leaf
``tielo``       ``TIELOx1_ASAP7_75t_L``    three a cluster, six inputs each
``tiehi``       ``TIEHIx1_ASAP7_75t_L``    one a cluster, five inputs
==============  =========================  ======================================

Spares are named ``spare_<cluster>_<kind>_<n>`` and their tie nets ``spare_<cluster>_<tie>_<n>_net``.
Every spare output is open, and every spare and tie is dont_touch in the databases, so no repair uses
them. A spare flop's clock pin is on a leaf that functional flops share, which the table names, so it
is clocked in both modes and a fix finds the clock in place. Spare flops are on no scan chain.

In the bank the clusters lie on a grid over every row, the SRAM pin channels included, and every cell
has a cluster within 25.4 um (Manhattan). In the top they lie on the spine and on the north band outside
station 3's fence, within 26.0 um of every cell there (run R29). The south band and the channels take no
cluster and no tie net, because the timestamp inputs into station 1 have the least flat setup margin.

The tables give each cluster's centre in the level's own coordinates. ``scripts/check_spares.tcl``
writes them from the layout (``make release-spares``), and ``make release-spares-tables`` copies them
here.

Clusters of the bank:

.. include:: spares_pce_bank.rst

Clusters of the top:

.. include:: spares_pce_top.rst

A fix in metal alone disconnects the tie pins of the spares it uses and wires them from M1 upward. The
cells, their placement, the fill and the base layers stay as they are, and the fix changes only the
metal and via layers, M1 to M7 in the top and M1 to M6 in a bank. A fix inside the bank changes all
eight placements, since the bank is one master.

Earlier releases
================

Releases 1.0 to 1.4 keep the RTL from before release 1.5's four mends and carry its faults (the
README). Release 1.3, the top after ECO 2 on the bank after spares, whose outline and pins release 1.5
keeps, and release 1.4, a 1,500 MHz grade of the same function, are built and handed off at commit
e1cf5a6.

What rests on estimates
=======================

- The SRAM, ``fakeram_256x64``, has a typical view only. It serves every corner with a 10% derate, early
  and late, which both levels' constraints set, and each SRAM counts 2 mW on top of its Liberty power.
  The timing of paths through the SRAMs, the power and the drop are therefore estimates.
- The DRC deck runs on a sample of each layout's windows: 45 of the bank's 225 and 410 of the die's
  2,046 (run R29). No class of error beyond a stock block's was found in them.

Open items
==========

- No capture patterns exist. Scan is checked by shifting every chain (run R12), not by ATPG.
- Crosstalk is not analysed at either level, and the flat timing across both levels covers the slow and
  fast corners only (run R12).

Hand-off views
==============

``make handoff`` builds release 1.5 from a clean checkout and gathers the views of both levels in
``build/handoff``, one folder for each level, with ``manifest.txt``, which names the source and the
checksum of every copy. ``make handoff-views`` gathers the views again from what is built and never
starts a flow. ``make handoff-timing`` held the plain SDC within 2.3 ps of sign-off at every level, mode and corner, 32 of 32 (run R29).

.. list-table::
   :header-rows: 1

   * - view, in each level's folder
     - corner
     - built by
   * - ``pce_top.gds`` (banks merged), ``pce_bank.gds``
     - n/a
     - ``make final-top-release``, ``make final-bank-release``
   * - ``LEVEL.def``
     - n/a
     - ``make final-top-release``, ``make final-bank-release``
   * - ``LEVEL.lef``
     - n/a
     - ``make abstract-top-release``, ``make abstract-bank-release``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT, FF
     - ``make abstract-top-release``, ``make abstract-bank-release``
   * - ``LEVEL_synthesized.v``
     - SS (synthesis)
     - ``make synth-top-release``, ``make synth-bank-release``
   * - ``LEVEL_routed.v``
     - n/a
     - ``make final-top-release``, ``make final-bank-release``
   * - ``LEVEL.spef``
     - every corner
     - ``make release-flat``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - every corner
     - ``make handoff-views``

- Each Liberty view is written from the routed level in a session that holds only that corner's
  libraries, timed on its extracted wires and its built clock tree, and without the driving cell at the
  ports, which the model would count into every arc. The typical view serves power and drop analysis.
- The kit has one set of extraction rules, so the flat timing extracts one SPEF for each level, and it
  serves every corner. The top's SPEF holds each bank as its abstract, and the bank's SPEF is read once
  for every bank instance.
- The SDC files are plain: clocks, uncertainty, derates, drivers, loads, case analysis and exceptions,
  with every port delay as a number against one named register (``-reference_pin``), whose clock
  arrival at each corner the file's first lines give. They source nothing, so a chip flow reads them
  without the sign-off command. Times are in ps and capacitances in fF.
- The kit's clock gate passes its clock under a condition on ENA and SE that OpenSTA leaves false when
  ``scan_en`` holds SE at 1. In ``shift`` OpenSTA then leaves the bank's gated registers unclocked
  unless that condition is taken out of the register libraries, as ``scripts/handoff.mk`` does in
  run-time copies.
- ``make handoff-timing`` times each level's routed netlist with the plain SDC on sign-off's own
  parasitics and without the sign-off helper, and holds the worst setup and hold slack of every mode
  and corner to sign-off's within 3 ps.
