=================
Chip integration
=================

Obihiro-PCE is handed to chip integration as one hard block, ``pce_top``, with the eight
``pce_bank`` partitions inside it. The block has one clock, ``clk``, at 709 ps, a scan shift mode
at 5 ns, and one supply pair on its own M8 and M9 grid. Its outline is about 636 x 339 um
(an estimate until RTL freeze) with the frame input on the west edge, the estimates on the east
edge and the timestamp bus in the middle 200 um of the south and north edges. The ports,
registers and protocol are specified in ``interface.rst``.

The block is not signed off yet. Nothing below has been routed, extracted or checked by
sign-off, and every figure in this note is the specification's.

Hand-off views
==============

The Makefile builds every view under ``build/``. The bank's views are built first, because the
top's synthesis and layout read them.

=====================  =============================================  =======================
view                   where                                          status
=====================  =============================================  =======================
bank LEF               ``build/views/pce_bank/pce_bank.lef``          built by
                                                                      ``make abstract-bank``
bank Liberty           ``build/views/pce_bank/pce_bank_slow.lib``,    built by
                       ``pce_bank_fast.lib``                          ``make abstract-bank``
bank Liberty, typical  ``build/views/pce_bank/pce_bank_typical.lib``  planned
synthesized netlists   ``build/synth/pce_bank/``,                     built by ``make
                       ``build/synth/pce_top/``                       synth-bank``, ``make
                                                                      synth-top``
routed netlists        ``build/flow/LEVEL/``                          planned
GDS                    ``build/flow/LEVEL/final.gds``                 planned
SPEF, slow and fast    ``build/flow/LEVEL/``                          planned
top LEF and Liberty    ``build/views/pce_top/``                       planned
SDC, by mode           ``constraints/pce_top_func.sdc``,              in the repository
                       ``constraints/pce_top_shift.sdc``
=====================  =============================================  =======================

The bank's views are taken from placement until the bank routes. A hand-off is made from the
routed database of each level, with the views regenerated from it.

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
a regular bump array on M9, whose pitch will be fixed in the power plan and given to sign-off as
the feed points. Static IR drop is limited to 3% per rail, 2.2% in the top and 0.8% inside the
banks. Each of the 96 SRAMs is taken as 2 mW on top of its Liberty power. The block's power has not
been measured yet.

The block uses every layer up to M9 (signals to M7, supply on M8 and M9), so the chip routes
nothing across it.

Scan
====

The block has 32 scan chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 200 MHz with
``scan_en`` = 1. Chains 4b to 4b + 3 pass through bank b and a share of the top's registers. In
shift mode the clock gates are forced on and every SRAM is disabled. The reset synchronizer is not
scanned. The chain lengths are set when the chains are stitched in layout and are not known yet.

Open items
==========

- Routing, extraction and GDS at both levels, and the views built from them.
- Sign-off at both levels, flat timing with extracted parasitics across the hierarchy, and the
  latency measured per bank in the netlist testbench.
- The power plan with the bump pitch, and the IR-drop check at both levels.
- The scan shift simulation through every chain.
- The outline, which is fixed at RTL freeze from the trial synthesis area.
