=================
Chip integration
=================

Obihiro-PCE is handed to chip integration as one hard block, ``pce_top``, with the eight ``pce_bank``
partitions inside it. The block runs on one clock, ``clk``, at 709 ps in ``func`` and 5 ns in scan
shift (``shift``), and takes one supply pair through bumps on its own M8 and M9 grid. Ports, registers
and protocol are specified in ``interface.rst``. The figures below are of the block as built, each with
the run that measured it.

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

``rst_n`` reaches only the reset synchronizer, so its path is bounded to 709 ps from the pin and has
no hold check. It must be free of glitches and stay low across at least one rising edge of ``clk``.

The tightest port paths are ``ts_south`` into timestamp station 1. The top's worst slacks are +22.8 ps
of setup at SS and +17.1 ps of hold at FF, and read flat across both levels, where the banks'
registers join the mean clock arrival, the timestamp inputs keep +2.1 ps of setup and +6.3 ps of hold
(run R19).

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
budgets follow the ports as measured at all eight placements of the routed top (run R17).

The budgets assume that the bank's registers see the clock when the top's stations do. In the routed
bank their mean arrival lies 237.9 ps after an ideal edge at its ``clk`` pin at SS, 167.2 ps at TT and
128.3 ps at FF, counting the BUFx4 that the bank's constraints put at that pin (run R18). In the routed
top the clock reaches the eight bank pins 333.4 to 345.8 ps after the block's ``clk`` pin at SS, 263.5
to 272.4 ps at TT and 223.7 to 230.3 ps at FF, with each bank read as its timing view (run R18). Read
flat, bank 3's registers have their mean at 557.2 ps at SS, against 567.2 ps for the top's (run R17).

Clock
=====

The top's tree runs a trunk from the ``clk`` pin to the die centre and an H-tree along the spine to one
tap for each bank column, with taps of their own for the timestamp stations. The taps are balanced
against each bank's register insertion delay, which the bank's view script writes beside each timing
view (run R16), and trimmed after routing on the extracted wires, so that the registers on both sides
of every bank port are aligned. The mean clock arrival at the top's registers is 567.2 ps at SS,
425.9 ps at TT and 345.0 ps at FF (run R18). The hand-off SDC names the register nearest that mean at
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
``pce_bank``       59.2 mW (R23)       0.61%, 4.2 mV (R23)
``pce_top``        496.2 mW (R23)      1.23%, 8.6 mV (R23)
top after ECO 2    496.2 mW (R25)      1.23%, 8.6 mV (R26)
=================  ==================  =====================

A bank draws about 49 mW of its power in its SRAMs (run R05). The two drops add to 1.84% of the 3%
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
pce_bank   4       772, 770, 770, 770 (run R12)
pce_top    32      868 to 873, each one bank chain and 98, 100, 102
                   or 103 top flops, 3,169 top flops in all (run R25)
=========  ======  ==================================================

Release 1.1 (ECO 1) added the sixteen flops of DROPPED in pairs to chains 1, 2 and 16 to 21, so every
chain still has an even length. Before it, the top's chains held 98 or 100 top flops each, 3,152 in
all (run R12). Every chain was shifted through on the routed netlists of release 1.0 (run R12), of
the top after ECO 1 (run R21) and of both levels after spares (run R23). The spare flops of release 1.2
are on no chain (*Spare cells*), except the one that ECO 2 used. Release 1.3 (ECO 2) put that flop,
the ERRORS bit 5 flag, on chain 1 between ``u_shifter.coarse_window[12]`` and
``u_packet.rsp_stage_word[18]``, with the spare inverter ``spare_c02_inv4_0`` after its output, so
chain 1 has 873 flops and 103 top flops, and still does not invert. The scan shift's
``scan_polarity`` item checks every chain for that (run R25). ASAP7's scan flop has only an
inverting output, so every stage inverts, and every chain has an even length, so no chain inverts from
``scan_in`` to ``scan_out``.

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

From release 1.2 both levels carry spare cells, so that a later fix can be made in metal alone. They were
added to the routed bank of release 1.0 and to the routed top after ECO 1 without moving, resizing or
removing any cell, and the bank's LEF stayed byte for byte that of release 1.0 (run R23). The bank's
spares serve all eight placements.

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
them. A spare flop's clock pin is on the leaf of the nearest functional flop, which the table names, so
it is clocked in both modes and a fix finds the clock in place. Spare flops are on no scan chain.

In the bank the clusters lie on a grid over every row, the SRAM pin channels included, and every cell
has a cluster within 25.3 um (Manhattan). In the top they lie on the spine and on the north band outside
station 3's fence, within 26.1 um of every cell there. The south band and the channels take no cluster
and no tie net, because the timestamp inputs into station 1 have the least flat setup margin. A cell
there, or in station 1's fence, is up to 176 um from the nearest cluster, and a cell in station 3's
fence up to 48 um (run R23).

The tables give each cluster's centre in the level's own coordinates. ``scripts/check_spares.tcl``
writes them from the layout (``make check-spares``), and ``make spares-tables`` copies them here.

Clusters of the bank:

.. include:: spares_pce_bank.rst

Clusters of the top:

.. include:: spares_pce_top.rst

A fix in metal alone disconnects the tie pins of the spares it uses and wires them from M1 upward. The
cells, their placement, the fill and the base layers stay as they are, and the fix changes only the
metal and via layers, M1 to M7 in the top and M1 to M6 in a bank. A fix inside the bank changes all
eight placements, since the bank is one master.

Spares used by ECO 2
--------------------

Release 1.3 (ECO 2) adds ERRORS bit 5, ``DROP_OVERFLOW`` (``doc/interface.rst``), to the top in
metal alone with eleven spares of clusters c02 and c03: in c03 ``nor2``, ``aoi22``, ``aoi21``,
``oai21`` and ``inv4``; in c02 ``aoi21``, ``nor2``, ``oai21``, ``inv2``, ``inv4`` and the flop
``sdfh``, which is the flag and stays on leaf ``clknet_leaf_12_clk_tap_0``. Every connection is in
``eco/eco2_connections.tsv``, and run R25 gives them as a table. ECO 2 changed the layers M1 to M7
and V1 to V6 of the top; M8, M9 and V7 to V9, every cell and every clock wire are as in release
1.2. The bank is unchanged. The top's table above counts the unused spares by cluster and kind
after ECO 2, written by the spares check from the list of used spares.

The 1,500 MHz grade (release 1.4)
=================================

Release 1.4 adds a second speed grade of the same function, ``pce_top_1500`` on eight copies of
``pce_bank_1500``, for a part that runs ``clk`` at 666 ps. It is release 1.3's RTL (after ECO 1 and
ECO 2) synthesized and laid out afresh at 666 ps (``make grade``, ``build/pce_1500``), so it takes the
same place on the logic die:

- Outline, ports, pin shapes, layers, places and order are those of the top after ECO 2. The grade's
  floorplan places every signal pin from a table written from that top
  (``flow/pce_top_1500/pins.txt``, ``make grade-pins``), and sign-off's ``[frozen]`` check of
  ``pce_top_1500`` compares ports, pins, pin order and outline with it (run R28).
- The supply is fed at the same bump points from the same list, and the bank outline, its pins and
  the banks' places are release 1.3's.
- The port delays at the block's edge are the same numbers in ps as in the table above, and
  ``rst_n`` is bounded to 666 ps. Inside the block, ``est_valid`` is split 425 ps for the top and 216
  ps for the bank (``doc/plan.rst``, *Period split of the 1,500 MHz grade*); the other bank budgets
  are unchanged.
- Both levels have release 1.2's 32 spare clusters each, placed before the clock tree, with every
  spare flop on a clock leaf that a functional scan flop shares (run R28). The clusters' places
  differ from release 1.3's, since the layout is new; the spares check writes each level's cluster
  table to ``build/pce_1500/checks``, and no fix has used them.
- The tightest ports are again ``ts_south`` into station 1 (run R28): in the top's own view setup
  +3.7 ps at SS and hold +22.9 ps at SS and +6.8 ps at FF, and flat across both levels +9.6 ps,
  +8.6 ps and +11.4 ps.

``make handoff-grade`` gathers the grade's views in ``build/handoff_1500`` with the same files and
manifest as release 1.3's hand-off, and ``make handoff-timing HANDOFF_RELEASE=1.4`` holds its plain
SDC to the grade's sign-off runs. It came within 2.6 ps of sign-off at every level, mode and corner,
32 of 32 (run R28); the largest differences are the top's at SS, where the plain SDC reads setup
2.4 ps and hold 2.6 ps worse than sign-off.

What rests on estimates
=======================

- The SRAM, ``fakeram_256x64``, has a typical view only. It serves every corner with a 10% derate, early
  and late, which both levels' constraints set, and each SRAM counts 2 mW on top of its Liberty power.
  The timing of paths through the SRAMs, the power and the drop are therefore estimates.
- The DRC deck runs on a sample of each layout's windows: 45 of the bank's 225 (run R05) and 410 of the
  die's 2,046 (run R14). No class of error beyond a stock block's was found in them.

Open items
==========

- No capture patterns exist. Scan is checked by shifting every chain (run R12), not by ATPG.
- Crosstalk is not analysed at either level, and the flat timing across both levels covers the slow and
  fast corners only (run R12).

Hand-off views
==============

``make handoff`` builds both levels from a clean checkout, with ECO 1 and the spare cells, and gathers
their views in ``build/handoff``, one folder for each level, with ``manifest.txt``, which names the
source and the checksum of every copy. From release 1.2 on, the views are those of both levels after
spares (``build/spares``): ``pce_bank`` is release 1.0's bank with its spares, and ``pce_top`` the top
after ECO 1 with its spares, built on that bank, with the patched synthesis as its synthesized netlist.
From release 1.3 on, ``pce_top`` is the top after ECO 2 (``build/eco2``), with ECO 2's synthesis as
its synthesized netlist, and ``pce_bank`` is still the bank after spares. The manifest says so. The
release run made the hand-off of release 1.3, and its plain SDC came within 0.7 ps of sign-off at
every level, mode and corner (run R26). Both LEF files are byte for byte those of release 1.1, since neither ECO 1 nor the
spares changed an outline or a pin. ``make handoff-views`` gathers the views again from what is built
and never starts a flow.

.. list-table::
   :header-rows: 1

   * - view, in each level's folder
     - corner
     - built by, top and bank after spares
   * - ``pce_top.gds`` (banks merged), ``pce_bank.gds``
     - n/a
     - ``make spares-top``, ``make spares-bank``
   * - ``LEVEL.def``
     - n/a
     - ``make spares-top``, ``make spares-bank``
   * - ``LEVEL.lef``
     - n/a
     - ``make abstract-spares-top``, ``make abstract-spares-bank``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT, FF
     - ``make abstract-spares-top``, ``make abstract-spares-bank``
   * - ``LEVEL_synthesized.v``
     - SS (synthesis)
     - ``make synth-eco1``, ``make synth-bank``
   * - ``LEVEL_routed.v``
     - n/a
     - ``make spares-top``, ``make spares-bank``
   * - ``LEVEL.spef``
     - every corner
     - ``make spares-flat``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - every corner
     - ``make handoff-views``

- Each Liberty view is written from the routed level in a session that holds only that corner's
  libraries, timed on its extracted wires and its built clock tree, and without the driving cell at the
  ports, which the model would count into every arc. The typical view serves power and drop analysis.
- The kit has one set of extraction rules, so ``make flat-spef`` extracts one SPEF for each level, and it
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
  and corner to sign-off's within 3 ps. They agreed within 2.0 ps (run R18), and within 2.1 ps for
  the bank and the top after ECO 1 (run R22), and within 0.7 ps for both levels after spares (run R23).
