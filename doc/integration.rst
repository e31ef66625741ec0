=================
Chip integration
=================

Obihiro-PCE is handed to chip integration as one hard block, ``pce_top``, with the eight
``pce_bank`` partitions inside it. The block has one clock, ``clk``, at 709 ps, a scan shift mode
at 5 ns, and one supply pair on its own M8 and M9 grid. Its outline is 617.382 x 329.940 um
(run R03), fixed from RTL freeze on, with the frame input on the west edge, the estimates on the
east edge and the timestamp bus in the middle 200 um of the south and north edges. The ports,
registers and protocol are specified in ``interface.rst``.

The bank is routed and signed off (run R05). The top is routed, repaired after routing by a
scripted stage of its own, and merged with the banks into one GDS, and its latest sign-off run is
recorded in run R14.

Hand-off views
==============

The Makefile builds every view under ``build/``. The bank's views are built first, because the
top's synthesis and layout read them.

=====================  ===============================================  ===========================
view                   where                                            built by
=====================  ===============================================  ===========================
bank LEF               ``build/views/pce_bank/pce_bank.lef``            ``make abstract-bank``
bank Liberty           ``build/views/pce_bank/pce_bank_slow.lib``,      ``make abstract-bank``
                       ``pce_bank_typical.lib``, ``pce_bank_fast.lib``
synthesized netlists   ``build/synth/pce_bank/synth.v``,                ``make synth-bank``,
                       ``build/synth/pce_top/synth.v``                  ``make synth-top``
routed netlists        ``build/flow/pce_bank/final.v``,                 ``make final-bank``,
                       ``build/flow/pce_top/final.v``                    ``make final-top``
DEF                    ``build/flow/LEVEL/final.def``                   ``make final-bank``,
                                                                        ``make final-top``
GDS                    ``build/flow/pce_bank/final.gds``,               ``make final-bank``,
                       ``build/flow/pce_top/final.gds`` (banks merged)  ``make final-top``
SPEF                   ``build/flat/pce_bank.spef``,                    ``make flat-spef``
                       ``build/flat/pce_top.spef``
SDC, by mode           ``constraints/pce_top_func.sdc``,                in the repository
                       ``constraints/pce_top_shift.sdc``
top LEF and Liberty    ``build/views/pce_top/pce_top.lef``,             ``make abstract-top``
                       ``pce_top_slow.lib``, ``pce_top_typical.lib``,
                       ``pce_top_fast.lib``
=====================  ===============================================  ===========================

``make handoff`` builds all of these and gathers them, with the constraints, in
``build/handoff/pce_top`` and ``build/handoff/pce_bank``. The constraints take their port delays
from the mean clock arrival through the sign-off command's ``at_mean_arrival`` (``sdc.tcl``), so a
chip flow without that command needs the delays written as numbers against its own clock tree.

The bank's LEF and its three Liberty views are written from the routed bank, each corner in a
session of its own, and the Liberty views are timed on its extracted wires and its built clock
tree. The typical view serves the top's power and drop analysis. ``make abstract-bank-place``
writes the same views from the placed bank into ``build/views/pce_bank/place/``, so that the top
can start before the bank is routed.

``make flat-spef`` extracts each level once from its final layout with the platform's rules, for
the project's flat timing, and the top's file holds each bank as its abstract. Sign-off extracts
its own parasitics for each corner into its own folder, and no make target writes SPEF per corner.

Port timing
===========

Every port is timed against ``clk`` at the slow corner (0.63 V, 100 C, 5% OCV), with 25 ps of
setup and 8 ps of hold uncertainty, and hold also at the fast corner. Delays are given relative to
the mean clock arrival at the block's port registers, which all lie within 35 ps of it.

==========================  ===========  ==========  ==========
ports                       direction    max (ps)    min (ps)
==========================  ===========  ==========  ==========
``in_*``                    input        285         0
``ts_south``                input        390         0
``est_*``                   output       355         0
``ts_north``                output       320         0
==========================  ===========  ==========  ==========

Every input is taken as driven by a BUFx4_ASAP7_75t_R, and every output drives 5 fF. ``rst_n``
is asynchronous and needs no timing from the chip, but it must be free of glitches and stay low
across at least one rising edge. In ``shift`` the scan ports take 1.5 ns of the 5 ns period
outside the block.

Clock
=====

The top's tree runs a trunk from the ``clk`` pin to the die centre and an H-tree along the spine
to one tap per column. It is balanced against the bank's own insertion delay, so that the
registers on both sides of every bank port are aligned. In the routed bank the mean clock arrival
at the registers is 225.6 ps at the slow corner and 120.4 ps at the fast corner (run R05). At the top,
the mean clock arrival at the top's own registers is 526 ps at the slow corner (run R13), because
the top's tree waits for the bank's insertion delay.

Timestamp bus
=============

The 256-bit bus from the TDC array to the histogram engine enters at ``ts_south`` and leaves at
``ts_north`` exactly three cycles later, through three register stations and no other logic. The
stations sit at the south end of the central channel of the south bank row, in the spine at the
die centre, and at the north end of the central channel of the north row. They have no reset, so
the bus keeps flowing while the block is in reset, and the first three cycles of ``ts_north``
after power-up are unknown. The neighbours own the pins' positions and the bus latency.

Power
=====

The block's supply grid is on M8 and M9, joined through M7 to the banks' M6 straps. It is fed from
a bump array in which VDD and VSS columns alternate 27 um apart, so that each net has a bump every
54 um in both directions. Each bump lands on a 16 um pad above M9, which meets the three M9 straps
of its own net beneath it. The top's power grid script writes the feed points, five along each of
those straps, and the top's sign-off configuration takes them as its supply sources. Static IR
drop is limited to 3% per rail, 2.2% in the top and 0.8% inside the banks. Each of the 96 SRAMs is
taken as 2 mW on top of its Liberty power.

A bank draws 59.0 mW in the workload run, 48.6 mW of it in its SRAMs, and its drop is 0.32%
(run R05). The whole block draws 494 mW, and the top's drop is 1.51% on VDD and 1.37% on VSS.
These figures rest on the SRAM's typical-only view with 2 mW added, so they are estimates.

The block uses every layer up to M9 (signals to M7, supply on M8 and M9), so the chip routes
nothing across it.

Scan
====

The block has 32 scan chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 200 MHz with
``scan_en`` = 1. Chains 4b to 4b + 3 pass through the four chains of bank b and a share of the
top's registers. In shift mode the clock gates are forced on and every SRAM is disabled. The reset
synchronizer is not scanned.

=========  ======  ==============================================
level      chains  flops per chain
=========  ======  ==============================================
pce_bank   4       772, 770, 770, 770
pce_top    32      868 to 872, each one bank chain and a top share
=========  ======  ==============================================

These lengths come from the scan shift simulation through every chain on the routed netlists
(``make sim-scan-bank sim-scan-top``), which passes. ASAP7's scan flop has only an inverting
output, so every stage inverts. Every chain is even, so no chain inverts from ``scan_in`` to
``scan_out``.

Open items
==========

- Sign-off of the top, with its ir check, and then of the block as a whole.
- Flat timing with extracted parasitics across the hierarchy, and the latency per bank in the
  netlist testbench on the top's routed netlist, both still to be recorded in a run.
- The top's LEF and Liberty views, which no make target builds yet.
- The top's power.
