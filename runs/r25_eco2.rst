=====================================
R25: ECO 2 in metal alone, the top
=====================================

ECO 2 adds ERRORS bit 5, ``DROP_OVERFLOW``, to the top after spares by re-wiring eleven of its
spare cells (``doc/interface.rst``, *Errors*). The stage is ``make eco2``: ``flow/eco2.tcl`` reads
the final database of the top after spares (final DEF ``97b5f150``, run R24) and the connection
table ``eco/eco2_connections.tsv``, and writes to ``build/eco2``. The bank after spares is its
macro and does not change. This record is of the trials on scratch copies
(``ECO2_OUT=build/trial/eco2a`` to ``eco2g``), of the real run with the stage of commit 9bba2a5, and
of the whole recording sign-off run of ``signoff/pce_top_eco2.toml`` on that build (commit 555f599).
The real run gave trial g's DEF and netlist byte for byte (final DEF ``4f4a5577``, netlist
``69d6f12c``), and the CI build of commit 1084ffb from a fresh clone gave the same two files.

The patch
=========

ECO 2's synthesis of the patched RTL gives the function. It is mapped by hand onto the spares of
clusters c02 and c03, the two nearest the ERRORS logic, with the ties as built: NAND2, AOI21 with B
low and AOI22 with B1 and B2 low give NAND functions, NOR2 and OAI21 with B high give NOR
functions, and no spare is tied again. Every existing net takes exactly one added pin.

===================  ======================================================  ==========================
spare                connections                                             function
===================  ======================================================  ==========================
spare_c03_nor2_0     A ``_08528_``, B ``_05743_`` -> ``eco2_no_event``       no error event this word
spare_c03_aoi22_0    A1 ``eco1_08635``, A2 ``eco1_08628`` (B1, B2 tied low)  DROPPED is not 65,535
                     -> ``eco2_dropped_not_full``
spare_c03_aoi21_0    A1 ``eco2_no_event``, A2 ``_05700_``,                   set term
                     B ``eco2_dropped_not_full`` -> ``eco2_overflow_set``
spare_c02_aoi21_0    A1 ``net1592`` (write value bit 5), A2 ``_08529_``      hold term (no W1C of bit 5)
                     (ERRORS write), B ``eco2_overflow_n`` ->
                     ``eco2_overflow_hold``
spare_c03_oai21_0    A1 set, A2 hold, B ``_04507_`` (reset) ->               next state, inverted
                     ``eco2_overflow_next_n``
spare_c03_inv4_0     -> ``eco2_overflow_next``                               next state
spare_c02_sdfh_0     D ``eco2_overflow_next``, QN ``eco2_overflow_n``,       the flag flop, leaf 12
                     SI ``_00644_``, SE ``net961``
spare_c02_nor2_0     A ``eco1_08488`` (not ERRORS), B ``eco2_overflow_n``    bit 5 of ERRORS's read
                     -> ``eco2_read_overflow``
spare_c02_oai21_0    A1 ``eco1_08511`` (old bit 5), A2 read_overflow         read bit 5, inverted
                     (B tied high) -> ``eco2_read_value_5_n``
spare_c02_inv2_0     -> ``eco2_read_value_5`` ->                             read bit 5
                     ``u_packet.rsp_stage_word[5]`` D
spare_c02_inv4_0     A ``eco2_overflow_n`` -> ``eco2_scan_overflow`` ->      scan polarity (E2-1)
                     ``u_packet.rsp_stage_word[18]`` SI
===================  ======================================================  ==========================

The flag flop joins scan chain 1 between ``u_shifter.coarse_window[12]`` (whose output ``_00644_``
it takes as SI) and ``u_packet.rsp_stage_word[18]``, through the inverter, so chain 1 has 873 flops
and stays non-inverting. The equivalence proof of the routed netlist against ECO 2's synthesis
passes (``make equiv-eco2``).

Trials against the goals
========================

========  ===============================================  ============  =========================
trial     change from the trial before                     nets routed   result
========  ===============================================  ============  =========================
a         taps on the "word not dropped" term, double-     306           setup +16.4 ps at sign-off,
          width rules on new wires                                       ``dropped[8]`` -1.2 ps in
                                                                         own timing, flat -0.7 ps;
                                                                         rules climbed to M7
b to e    obstructions round the clock wires; no rules;    30 to 300     3,801 router violations
          set term taken from the three error events                     with obstructions; 45 new
                                                                         wires within a track of a
                                                                         clock wire without rules
f         every unchanged net held as special wires,       30            flat setup -0.1 ps
          clock wires widened by one pitch each side                     (``net2938``, a long reset
                                                                         tap)
g         reset tapped at ``_04507_``, near c03            30            every goal met, flat setup
                                                                         +1.4 ps, hold +5.8 ps
========  ===============================================  ============  =========================

The set term on the error events, in place of the "word not dropped" term of trial a, kept 31 ps
of ``dropped[8]``'s path, which ECO 2 may not resize. The goals (``signoff/pce_top_eco2.toml``,
commit e5f741f, from trial g judged with ``-D eco2=build/trial/eco2g``): cells added, removed, moved
and resized 0, nets rerouted at most 33 (trial g's 30 plus 10%).

The real run
============

Cells added 0, removed 0, moved 0, resized 0; 30 nets routed again, all of them nets whose pins
changed. Every other net, and all 295 clock nets, kept its wires (``build/eco2/clock_wires.txt``:
0 clock nets moved; ``make eco2-clock-wires``), and no new wire lies within one track of a clock
wire except within one pitch of its own pin. Fill was not placed again. The layers that ECO 2
changed are M1 to M7 and V1 to V6; M8, M9 and V7 to V9 are unchanged and listed in ``[frozen]``
``layers``, which passes with ``base_layers`` among the kept items.

Slack of the new paths and of the endpoints behind the taps
===========================================================

From ``make eco2-timing`` (``build/eco2/timing``), on the start and final layouts with sign-off's
extraction, in ps. An endpoint's figure is its worst over every path into it.

=============================================  ==================  =================
endpoint                                       SS setup            FF hold
=============================================  ==================  =================
flag flop D (new)                              +134.2              +64.5
``u_packet.rsp_stage_word[5]`` D (new)         +103.8              +45.0
``u_packet.dropped[8]`` (worst of DROPPED)     +28.3 -> +26.4      +60.4 -> +60.4
``u_packet.dropped[11]``                       +37.8 -> +35.9      +74.6 -> +74.6
other 14 DROPPED flops                         +39.2 or more       +49.5 or more
worst of all 636 endpoints behind a tap        +26.4 (dropped[8])  +34.8
                                                                   (``u_response.rsp_line[5]``,
                                                                   unchanged)
=============================================  ==================  =================

Each DROPPED flop lost 0.8 to 3.0 ps of SS setup from the added pin on ``eco1_08628`` and
``eco1_08635``, and none lost hold. Every existing endpoint behind a tapped net keeps setup and hold
above 0 ps at both corners.

Sign-off and flat timing
========================

==========================  ======================  =====================
figure                      after spares (R24)      after ECO 2
==========================  ======================  =====================
sign-off setup (SS)         +21.5 ps                +21.5 ps (+21.455)
sign-off hold (FF)          +17.8 ps                +17.8 ps (+17.786)
flat setup (SS)             +0.1 ps                 +1.4 ps
flat hold (FF)              +5.3 ps                 +5.8 ps
reference register, SS      ``g_bank[0]...``        ``g_bank[0].u_bank/``
                            ``buffer_part[102]``    ``g_lane[7].u_lane.``
                            at 586.7 ps             ``count_3[2]`` at 585.6 ps
reference register, FF      ``g_bank[4]...``        ``g_bank[4]...bias_2[6]``
                            ``count_1[2]`` at       at 369.0 ps
                            369.3 ps
power (sign-off)            496.2 mW (496.153)      496.2 mW (496.156)
timed endpoints             14,492                  14,496
wire length                 400,678 um              400,890 um
==========================  ======================  =====================

The worst flat setup path is still ``ts_south[130]`` into station 1 and moved by 1.3 ps. The port
delays count from the latest register clock arrival in the banks; the new reference register
arrives 1.1 ps earlier, so the port's data arrives 1.1 ps earlier, which gives most of the 1.3 ps.
Why the latest arrival moved by 1.1 ps was not traced: no clock wire and no bank changed. Static IR
drop after ECO 2 is 1.13% on VDD and 1.23% on VSS in the release run (R26), as before it (R23).

Checks on the top after ECO 2
=============================

Each run on the real build, and again in CI on the fresh clone of 1084ffb (40 of 40 steps passed):
floorplan (23 of 23 items; 3,169 top flops, 31 unused spare flops exempt, 1 used), SLVT share,
supply feed points, scan shift through all 32 chains with ``scan_polarity`` 32 of 32, the scan
self-test on trial layout without the inverter (fails ``scan_polarity`` on chain 1, as it must),
spares check 18 of 18 (310 of 320 gates and 31 of 32 flops unused), unknown outputs after reset,
latency 15 cycles at every bank, flat timing at both corners (148 of 148 items pass, and 4 INFO lines give
the reference registers), bank port budgets at all eight placements, the equivalence proof, the bench's
overflow run on the netlist (28.2 s; about 1.7 s on RTL), the bench's 12 runs, and its five wrong
copies of ECO 2, each failing.

Sign-off with ``--record`` on ``pce_top_eco2`` gave SIGNOFF PASS and the row in ``runs/signoff.csv``.
That row lacked the bench's two figures, which the release run found (R26).
Its mutant run left survivors 20, 29 and 97, none in ECO 2's logic.

Picture
=======

``runs/pce_top_eco2.png``, from ``make eco2-picture`` (``flow/eco2_picture.tcl``), zoomed on
clusters c02 and c03 and the wires between them, with the used spares and their new wires
highlighted.

.. image:: pce_top_eco2.png
   :width: 640
   :alt: ECO 2's region: the used spares of clusters c02 and c03 and their new wires highlighted
