=======================
R21: ECO 1 on the top
=======================

ECO 1 adds the register DROPPED at 0x06 (``doc/interface.rst``, *Dropped words*) to the routed top of
release 1.0. It is a make stage, ``make eco1``, on the top's repaired database, and writes the top
after ECO 1 to ``build/eco1``. This record is of the stage built from an empty build folder at commit
36d3202, and of the whole recording sign-off run of ``signoff/pce_top_eco1.toml`` on that build
(commit fb6b63f holds its rows in ``runs/signoff.csv``).

The release 1.0 layouts that the stage starts from were rebuilt in the same folder first. Their
synthesized netlists and final DEF files at both levels are the ones of run R20, byte for byte
(bank ``b625ca6f`` and ``a4905868``, top ``646bcc42`` and ``b23a5a96``).

The stage
=========

1. The RTL patch ``eco/eco1_rtl.patch`` is applied to a copy of the frozen RTL under
   ``build/eco1/source``, and the copy is synthesized with the top's script and settings.
2. ``scripts/eco1_cones.py`` reads the fan-in cones of the changed registers,
   ``u_packet.dropped`` and ``u_packet.rsp_stage_word[15:0]`` (the low half of the read multiplexer),
   out of the patched netlist: 32 registers, 178 cells and 102 sources. The sources are registers,
   bank pins and ports that both netlists share. A register of the patched netlist that the start
   layout lacks, other than DROPPED's, stops the stage.
3. ``flow/pce_top/eco1.tcl`` loads the start database. Each source gets a buffer at its driver, and the
   cone's cells are created behind them, each placed at the mean of what it connects to. The old
   cone is swept: every cell that drives nothing once the new cone is in place is removed. The sixteen
   flops of DROPPED are scan flops, clocked from the leaf ``clknet_leaf_14_clk_tap_0`` that already
   clocks their neighbour ``u_packet.cfg_threshold[0]``, and take the scan enable of the nearest
   existing flop. They join the scan chains in pairs (below). The cells that stay are locked while
   the new ones are legalized. Timing repair runs with every cell and net of the start layout set
   dont_touch and no cell moving, so that it changes the new logic alone, and then the new endpoints
   short of 15 ps of hold would get buffers (none needed one in this run). Every net whose pins differ from the start layout's loses its wires, and
   incremental global routing and detailed routing follow. Fill is placed again.
4. The DEF is extracted, the new paths are timed on the extracted wires
   (``flow/pce_top/eco1_timing.tcl``), and the GDS is written with the bank's GDS merged.

Goals set before the run
========================

A trial of this stage on a scratch copy of a release 1.0 build, on the build machine of the previous
working session, gave 280 cells added, 36 removed and 520 nets routed again, as sign-off's
``[frozen]`` check counts them. The goals were set 10% above those, at 308, 40 and 572, and committed
(d908e62) before this run. The trial's folder was on a machine that has since been replaced, so
its logs are not kept. This run gave the trial's figures exactly.

Size of the change
==================

===============================  ========  ==================================================
figure                           value     what it is
===============================  ========  ==================================================
cells added                      280       16 scan flops of DROPPED, 172 cells of the new
                                           cones, 86 buffers at the cones' sources, 4 cells of
                                           logic that the repair rebuilt, 2 hold buffers (1)
cells removed                    36        35 gates of the old cone of the read multiplexer's
                                           low half and one repair buffer, ``rebuffer4418``
cells resized                    0         of the cells that stay
cells moved                      0         of the cells that stay
nets routed again, sign-off      520       280 new nets, 36 removed, 161 kept nets whose pins
                                           changed, 43 kept nets whose pins did not change
nets routed again, the stage     441       nets whose pins changed, which lost their wires
synth_cells (sign-off), top      9,125     against 9,050 for release 1.0
cell area, top                   2,459.2   um2, placed standard cells
===============================  ========  ==================================================

(1) The stage created 178 cone cells. 172 of them are in the final layout. The repair rebuilt two
cones into the 4 cells named ``remap*``, and the log does not say which cone cells that replaced.

Sign-off's ``[frozen]`` check, against the final DEF of release 1.0, passed all seven items with no
change to ports, pins, pin order, outline, placement or clock tree beyond the listed exceptions (the
36 removed cells and the sixteen new clock sinks). The breakdown of the 520 nets above comes from a
comparison of the NETS sections of the two DEF files. The 43 nets whose pins did not change were
routed differently by the detailed router. It began with 114 violations (metal spacing and shorts,
most on M2) in its first pass, cleared them by its sixth, and in the passes after the first it
may rip up and route again the nets next to a violation. That is the likely cause, but it was not
traced net by net. The incremental global route stored no congestion markers, so it overflowed
nowhere. The router did not
stop on a pin without an access point (DRT-1231) in this run, so no untouched net lost its wires.

Scan chains
===========

The sixteen flops join eight chains in pairs, each pair before the flop that the chain reached
nearest to them, so every chain keeps an even length:

========  ==========================  ==================================  ============
chain     new flops                   before                              detour
========  ==========================  ==================================  ============
1         dropped[2], dropped[6]      u_packet.read_address[2]            16.0 um
2         dropped[9], dropped[1]      u_shifter.pending_shift[1]          9.4 um
16        dropped[4], dropped[10]     u_response.word_line[0][13]         6.4 um
17        dropped[7], dropped[11]     u_shifter.previous_pix[22]          6.4 um
18        dropped[0], dropped[8]      u_packet.cfg_cap[4]                 2.2 um
19        dropped[5], dropped[12]     g_station[0].u_station.chain_data   7.6 um
20        dropped[13], dropped[14]    g_station[0].u_station.beat_cov     22.7 um
21        dropped[15], dropped[3]     u_packet.cfg_threshold[9]           47.3 um
========  ==========================  ==================================  ============

The top now has 3,168 flops in its chains, 98 to 102 a chain, and each chain 868 to 872 flops with
its bank chain. The scan shift simulation on the routed netlist after ECO 1 passed every one of the
32 chains (34 of 34 items), none inverted from end to end.

New paths
=========

The 62 endpoints that the change made or fed again, timed on the extracted wires of the top after
ECO 1 by the stage, worst of the slow and fast corners:

====================================  ============  ============
endpoints                             setup, worst  hold, worst
====================================  ============  ============
``dropped[15:0]``, data (16)          +28.3 ps      +47.6 ps
``rsp_stage_word[15:0]``, data (16)   +47.3 ps      +58.5 ps
scan inputs of the new and moved      +430.5 ps     +21.6 ps
chain links (30)
====================================  ============  ============

The worst setup is ``u_packet.dropped[8]`` (+28.3 ps), the worst hold the scan input of
``u_packet.dropped[5]`` (+21.6 ps). Before the repair, with the wires estimated from placement, the
increment of DROPPED, a ripple chain as synthesized, missed setup by 86 ps at ``dropped[15]``. The
repair closed it by moving 46 of the new cells to other threshold voltages and rebuilding two small
cones (the 4 rebuilt cells above), and added the 2 hold buffers. Paths other than these 62 were
compared with release 1.0 only through the worst slacks below.

Before and after
================

Before: release 1.0's top, run R19, whose figures its release run in R22 gave again on this machine.
After: this run's whole sign-off of the top after ECO 1.

=================================  ==================  ==================
figure                             release 1.0         after ECO 1
=================================  ==================  ==================
setup slack, SS                    +22.8 ps            +21.7 ps
hold slack, FF                     +17.1 ps            +17.4 ps
worst setup path                   ts_south[130] into  the same
                                   station 1
power, workload, TT                495.6 mW            495.7 mW
static IR drop, VDD / VSS          1.13% / 1.23%       1.13% / 1.23%
flat setup, SS (project script)    +2.1 ps             +2.6 ps
flat hold, FF (project script)     +6.3 ps             +6.4 ps
port register skew, worst corner   8.5 ps              8.2 ps
cell area                          2,436.6 um2         2,459.2 um2
wire length                        398,220 um          399,955 um
SLVT share                         6.16%               6.10%
=================================  ==================  ==================

The worst setup and hold paths are the timestamp stations' port paths, which the ECO did not touch.
Their slack moved by about 1 ps, which is the neighbouring wires of the rerouted nets. DROPPED adds
0.1 mW.

Sign-off and scripts
====================

::

    PASS  frozen       7 of 7 items passed, 53 s
            note: placement: frozen.except allows 36 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pce_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The run took 17 min 24 s. The mutants of the patched design passed at the release bars (2 of
2). Their survivors were 20 and 29 (a bank's reset value of its latched cap, and a bank's reset held
inactive, both seen only at a bank's own ports, as in run R14) and 97 (the shifter reloading
``pending_row`` on idle cycles, as in run R14). A separate function run on the same build
(``--only lock,design,bench,coverage,mutants``) set mutant 20 aside by rule, drew another in its
place, and had survivors 29 and 97 only. The bench passed 15 of 15 items and the netlist simulation 24 of 24.

The project's scripts on the top after ECO 1 (``make eco1-checks``) passed: floorplan 23 of 23,
SLVT share 6.10%, scan shift 34 of 34, unknown outputs after reset 8 of 8, netlist latency 15 cycles
for every bank (10 of 10), flat timing 148 of 148, bank port budgets 160 of 160, and the equivalence
proof of the routed netlist against the patched RTL. ``make handoff`` gathered the top's views after
ECO 1, and its manifest says so.

The bench was also run on five wrong copies of the patched RTL, kept as patches in ``tests/cases``
(``make eco1-bench-selftest``, commit 856b45a). Each fails the run named here: the count that wraps
(registers, 4 mismatches), a WRITE inside a frame that clears (malformed, 2), a WRITE between frames
that leaves the count (registers, 12), a frame clear that clears the count (malformed, 6) and a clear
one cycle late (registers, 10). The self-test itself fails when the run named passes, as a probe with
the reset run showed. Across the registers, malformed, reset and both random runs, the reset run
caught none of the five, and the random runs caught two (a write that leaves the count, seed 4; a
frame clear that clears it, seed 3).

.. image:: pce_top_eco1.png
   :width: 640
   :alt: The top after ECO 1 around the added cells, which are highlighted

The picture shows the 280 added cells (highlighted) with 10 um round them, x from 33 to 111 um and
y from 150 to 187 um of the 617 x 330 um die. They lie in the west part of the spine, which runs
from y = 150.9 to 179.0 um between the bank rows, round the packet unit's registers.

Two short passages of the stage repeat release 1.0's layout scripts: the writing of the final
database, DEF and netlist (7 lines, as in the top's repair stage) and a procedure that lists a net's
input pins (as in the scan stitching). They were left as copies so that release 1.0's scripts, which
make still runs to rebuild the start layout, stay as released.

Not run here
============

- The release run with ``--release``, which repeats these figures from a fresh clone (run R22).
- Crosstalk, a typical-corner flat run and capture patterns, as for release 1.0.
