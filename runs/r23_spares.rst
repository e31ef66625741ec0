=============================
R23: spare cells, both levels
=============================

Release 1.2 adds spare cells to the routed bank of release 1.0 and to the routed top after ECO 1, so
that a later fix can be made in metal alone. Each level has a make stage of its own, ``make
spares-bank`` and ``make spares-top``, which runs ``flow/spares.tcl`` on the level's final database
and writes to ``build/spares``. This record is of the trial of both stages on a scratch copy
(``SPARES_OUT=build/trial/spares``), of the real run with the stage of commit c855a5d and the goals
of 8fb8deb, and of the whole recording
sign-off runs of ``signoff/pce_bank_spares.toml`` and ``signoff/pce_top_spares.toml`` on that build.
The real run gave the trial's DEF files, netlists and the bank's timing views byte for byte.

The start layouts are release 1.0's bank (final DEF ``a4905868``) and the top after ECO 1 (final DEF
``e06e009b``), the files of run R22.

The stage
=========

1. Fill is removed. The clustered area is found by query: every row of the bank, and in the top the
   rows of the spine and of the north band, cut where a station fence crosses them. The south band,
   the channels and the fences take no cluster.
2. Each zone gets a grid whose cells reach no further than 26 um from their centres (30 um is the
   limit, and legalization moves a cluster by a few um). A cluster stands at each grid centre that
   has cells round it, and a cell left beyond 26 um gets a cluster of its own. The grid is made finer
   until the spare gates reach 1% of the level's placed cells.
3. Each cluster gets one spare of each kind and its ties (``doc/integration.rst``, *Spare cells*).
   Spares stay 2 um and a row clear of every clock buffer and clock gate, and off the clock wires of
   M1 and M2 and their vias, as placement blockages, and are legalized into the gaps with every start
   cell locked. The blockages are removed again.
4. A spare flop's clock pin joins the clock net of the nearest start flop. Spares and tie nets are set
   dont_touch.
5. The tie nets and the clock leaves that gained a spare flop lose their wires. Every other clock net
   is made special for the detailed route, with its shapes as special wires and its own wire set
   aside, and takes that wire back afterwards. Incremental global routing and detailed routing follow,
   then fill.
6. ``scripts/clock_wires.py`` compares every clock net's wiring in the DEF with the start's, and the
   stage fails if one without new pins changed. The skew of each changed leaf is read before and
   after on extracted wires at SS (``flow/spares_skew.tcl``), the bank's views are written one corner
   a session and its LEF compared with release 1.0's, and the GDS is written.

Why the clock wires are held
============================

The first trial routed the changed nets with every other wire free. The router moved one jog of the
top's trunk ``clk_trunk_2``, 0.24 um along M4 to M6 beside a spare flop that stood next to the trunk
buffer's output via stack. Keeping spares clear of clock buffers was not enough: the next trial moved an
M3 segment of the bank's leaf ``clknet_leaf_3__03853_``. Holding the clock nets as special wires then
left one short on M2 between that leaf and a tie net of the spare flop under it, so spares also keep off
the low clock wires. The stage then routed clean at both levels (0 violations) and every clock net
without new pins kept its wires:

==========  ==========  ==============  ======  ===============
level       clock nets  with new pins   held    held but moved
==========  ==========  ==============  ======  ===============
pce_bank    197         32              165     0
pce_top     295         19              276     0
==========  ==========  ==============  ======  ===============

The comparison fails on ECO 1's layout, whose one rerouted leaf it reports as moved when the leaf is left
out of the list of changed nets (``make check-spares-selftest``).

Spares
======

==========================  ==========================  ==========================
figure                      pce_bank                    pce_top
==========================  ==========================  ==========================
clusters                    32 (grid 5 x 6 of 27.7 x    32 (spine 26 x 1 of 23.7 x
                            23.1 um)                    28.1 um, north band 5 x 1
                                                        of 40.0 x 7.6 um, and one
                                                        for reach)
spare gates                 320, 1.22% of 26,326        320, 1.60% of 19,956
spare flops                 32                          32
ties                        96 low, 32 high             96 low, 32 high
added cell area             50.4 um2 (1.6%)             50.4 um2
worst reach                 25.3 um, 26,326 cells       26.1 um, 13,926 cells
largest legalization move   3.7 um                      4.8 um
spare flop to its leaf's    1.6 um median, 12.0 um      13.9 um median, 71.8 um
nearest flop                at most                     at most
==========================  ==========================  ==========================

The placed cells counted here include the taps. In the top, the cells outside the clustered area are
reported and not judged: the south band's 1,294 cells and station 1's 1,625 lie 162 to 176 um from the
nearest cluster, station 3's up to 48 um, station 2's up to 26 um and the column stations' up to 23 um.
The channels hold no cell outside the station fences. The spares check (``make check-spares``) passed
13 of 13 items at each level, and fails on a removed cluster, an open spare input and an unclocked
spare flop.

Size of the change
==================

The goals were set 10% above the trial's figures and committed (8fb8deb) before the real run, which gave
the trial's figures exactly.

===================  =========  =========  ======
figure               pce_bank   pce_top    goal
===================  =========  =========  ======
cells added          480        480        528
cells removed        0          0          0
cells resized        0          0          0
cells moved          0          0          0
nets routed again    178        183        196 and 201
===================  =========  =========  ======

The stage's own count of nets routed again is 160 in the bank and 147 in the top: 128 tie nets and the
32 and 19 changed leaves. Sign-off also counts the signal nets that the router moved beside them.

Clock leaves
============

Each changed leaf's skew is the spread of the late clock arrival at SS over its register pins, spares
included after the change.

==========  ======  =================  =================  ============================
level       leaves  worst skew before  worst skew after   largest rise of a leaf's
                                                          first arrival
==========  ======  =================  =================  ============================
pce_bank    32      3.6 ps             2.9 ps             3.8 ps
pce_top     19      1.7 ps             7.6 ps             11.6 ps
==========  ======  =================  =================  ============================

Every changed leaf of the top, and the six bank leaves whose first arrival moved most, at SS
(``build/spares/LEVEL/skew_start.txt`` and ``skew_final.txt``, written by ``flow/spares_skew.tcl``):

==================================  ======  ===========  ======  ======  ===========  ======
leaf                                sinks   first (ps)   skew    sinks   first (ps)   skew
                                    before  before       before  after   after        after
==================================  ======  ===========  ======  ======  ===========  ======
``clknet_leaf_0_clk_tap_0``         23      561.3        0.8     25      561.0        2.4
``clknet_leaf_12_clk_tap_0``        27      561.5        0.7     28      562.1        0.9
``clknet_leaf_29_clk_tap_0``        30      563.5        1.7     31      564.2        1.7
``clknet_leaf_24_clk_tap_0``        23      561.7        1.4     25      563.7        2.2
``clknet_leaf_0_clk_tap_1``         1       558.4        0.0     3       560.7        0.7
``clknet_leaf_3_clk_tap_1``         10      562.2        0.2     11      565.8        1.6
``clknet_leaf_2_clk_tap_1``         40      561.8        1.1     41      562.3        1.1
``clknet_leaf_11_clk_tap_1``        36      564.6        1.1     37      565.0        1.1
``clknet_leaf_15_clk_tap_1``        39      563.4        1.4     40      564.7        1.9
``clknet_leaf_9_clk_tap_centre``    21      578.9        0.6     22      579.8        0.8
``clknet_leaf_0_clk_tap_2``         4       564.8        0.1     6       569.9        1.8
``clknet_leaf_7_clk_tap_2``         15      566.7        0.5     16      569.3        0.7
``clknet_leaf_20_clk_tap_2``        13      567.0        0.4     16      572.1        4.5
``clknet_leaf_22_clk_tap_3``        14      565.8        0.6     18      577.4        7.6
``clknet_leaf_30_clk_tap_3``        3       564.6        0.4     4       565.5        0.9
``clknet_leaf_5_clk_tap_3``         13      556.9        0.4     15      562.3        1.7
``clknet_leaf_6_clk_tap_north``     27      570.1        0.6     30      574.8        4.0
``clknet_leaf_14_clk_tap_north``    26      569.7        0.6     28      574.0        4.0
``clknet_leaf_17_clk_tap_north``    24      569.5        0.7     25      568.4        3.6
==================================  ======  ===========  ======  ======  ===========  ======

==================================  ======  ===========  ======  ======  ===========  ======
leaf                                sinks   first (ps)   skew    sinks   first (ps)   skew
                                    before  before       before  after   after        after
==================================  ======  ===========  ======  ======  ===========  ======
``clknet_leaf_45_clk``              26      261.5        0.9     27      265.3        1.1
``clknet_leaf_7_clk``               32      251.6        2.4     33      253.8        2.5
``clknet_leaf_0__03862_``           17      262.7        0.4     18      264.5        1.1
``clknet_leaf_10__03862_``          12      264.0        0.6     13      265.7        0.8
``clknet_leaf_48_clk``              25      257.7        1.2     26      259.1        2.3
``clknet_leaf_4__03860_``           23      267.4        1.3     24      268.7        2.9
==================================  ======  ===========  ======  ======  ===========  ======

In the spine of columns 2 and 3 the nearest flop of some clusters is 48 to 72 um away. The leaf
``clknet_leaf_22_clk_tap_3``        took three of those spare flops and a fourth, and its 14 registers now see
the clock 11.6 ps later, with 7.6 ps of skew. The three north leaves took two or three spare flops each
from the north band and moved about 4 ps. No worst path runs through them: the top's setup and hold
moved by under 0.5 ps.

Timing, power and drop
======================

Sign-off figures, before (release 1.0's bank and the top after ECO 1, as in run R22) and after (the
recording runs of this record).

========================  ============  ============  ============  ============
figure                    bank before   bank after    top before    top after
========================  ============  ============  ============  ============
setup, SS                 +26.6 ps      +27.2 ps      +21.7 ps      +21.5 ps
hold, FF                  +10.7 ps      +10.5 ps      +17.4 ps      +17.8 ps
reset recovery, SS        n/a           n/a           +129.6 ps     +129.3 ps
clock skew                17.1 ps       18.1 ps       23.6 ps       30.8 ps
port register skew        4.6 ps        4.7 ps        8.2 ps        8.5 ps
power, workload           59.14 mW      59.18 mW      495.7 mW      496.2 mW
leakage, TT               1.5870 mW     1.5875 mW     0.0176 mW     0.0181 mW
clock power               1.800 mW      1.812 mW      4.426 mW      4.477 mW
static IR drop            0.606%        0.607%        1.227%        1.227%
placed cells              23,539        24,019        17,820        18,300
cell area                 3,080.4 um2   3,130.8 um2   2,459.2 um2   2,509.5 um2
========================  ============  ============  ============  ============

The top's power and drop include the eight banks after spares. The top's clock skew rose by 7.2 ps on
the leaf with four spare flops (below). Both recording runs gave SIGNOFF PASS (29 and 30 checks), with
``[frozen]`` and the goals passing, and their figures are in ``runs/signoff.csv`` (commit 89e070b).
The hand-off timing of the plain SDC agreed with sign-off within 0.7 ps at both levels (32 of 32).

Flat timing (``make spares-flat``) passed 148 of 148 items at both corners, with setup +0.1 ps at SS
and hold +5.3 ps at FF, against +2.6 ps and +6.4 ps after ECO 1. Both worst paths are those of ECO 1,
``ts_south[130]`` into station 1 and station 3's ``ts_out[40]`` to ``ts_north[40]``, and neither path's
own cells or clock changed. They moved because the constraints count the port delays from the register
whose clock arrival lies nearest the mean at both corners. That register was
``g_bank[4].u_bank/g_lane[0].u_lane.log_odds_2[10]`` (584.1 ps at SS), whose leaf took a spare flop and
was routed again. It is now ``g_bank[0].u_bank/...buffer_part[102]`` (586.7 ps at SS), so every input's
external delay moved 2.6 ps later at SS, and the output's hold requirement 1.1 ps later at FF (359.9
to 361.0 ps), while the bank's mean register arrival moved by 0.4 ps.

The bank port budgets passed 160 of 160 at all eight placements. Two rows' worst margins moved by more
than 1 ps. The reset into the north banks fell from +214.1 ps (bank 4) to +212.6 ps (bank 5): bank 5's
``rst_n`` comes from ``g_station[1].u_station.reset_n``, whose leaf ``clknet_leaf_3_clk_tap_1`` took a
spare flop and now clocks 3.6 ps later, so that bank's reset arrives 5.9 ps later (231.5 to 237.4 ps).
The scan inputs' setup fell by 1.3 ps in both rows, because the scan input ports count from the
reference register above (bank 3, 2158.6 to 2159.9 ps).

The other project scripts passed on both levels after spares: floorplan (16 and 23 items, with 32 spare
flops exempt from the chain items of each), SLVT share (15.73% and 5.94%), scan shift through all 32
chains of the top (288 spare flops exempt), unknown outputs after reset (16 of 16), netlist latency (15
cycles at every bank), and the equivalence proofs of both routed netlists (40 s and 5 s).

What was not checked
====================

- The spare cells are not simulated beyond the netlist runs above, in which their outputs are open.
- The leaf of a spare flop was chosen by distance alone, so one top leaf took four spare flops (above).
- A fix that uses the spares has not been tried. That is the next release.
- ``flow/spares.tcl`` repeats the routing round and the figures of ``flow/pce_top/eco1.tcl`` and the
  outputs of ``flow/pce_top/eco.tcl``, about 30 lines. Those scripts are release 1.0's and 1.1's,
  which stay as they are so that make rebuilds their databases, so the lines were not moved into a
  shared file.
