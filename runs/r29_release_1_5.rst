=====================================================
R29: release 1.5, four RTL mends laid out once afresh
=====================================================

This record is of commits fa62e4c to the commit of this record on one build folder, on a new machine that held no
build. Release 1.5 is release 1.3's function (the RTL after ECO 1's and ECO 2's patches) with four
faults of the RTL mended, synthesized and laid out once at 709 ps in release 1.3's outlines and with
its top's pins, by the 1,500 MHz grade's machinery, which was renamed for it (``make release``,
``build/release``). Releases 1.0 to 1.4 keep the unmended RTL. Their scripts stay in the tree, and
they build at commit e1cf5a6.

The mends
=========

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - At ``LANES`` = 4 the word of segment 3 of every row never left.
     - The shifter issues segment 2 when segment 3 arrives and segment 3 one cycle later, so their
       beats always met, and the bank drops a segment that arrives in the second beat of the one
       before.
     - At fewer than eight lanes the last segment waits one cycle more
       (``rtl/pce_shifter.sv``). Eight lanes are unchanged.
   * - A pixel at the edge of a jittering shift froze once its window reached the cap.
     - An uncovered frame marks the block k = 31 and skips its test, and the only other restart is
       L' > cap, which a window held at the cap never reaches.
     - A window at the cap whose block had an uncovered frame is halved at the block end, photons
       and misses apart (``rtl/pce_lane.sv``, ``doc/plan.rst``, *Pixel rules*).
   * - The ``est_`` flags of one word could split at the edge where a reset arrives.
     - Both synchronizer flops were cleared by ``rst_n``, and the second one's output was the
       synchronous reset of the port registers, so its fall reached them at any phase.
     - The synchronizer's second flop is a plain register (``rtl/pce_reset_sync.sv``).
   * - The bank's state assertions fired in scan shift.
     - They were disabled only in reset, while in shift the forced clock gates let the lanes
       compute from stale read data.
     - The bank's checks wait from the first shift cycle to the reset that must follow
       (``rtl/pce_bank.sv``). The other assertions of the design were read for the same case: the
       triple's holds only in reset, and the stations' and the response's see only the top's logic,
       which computes as in ``func`` in an RTL simulation of shift.

Pixel rule and its reviews
==========================

The first rule tried for the edge pixels imputed a photon for each uncovered frame at the
window's own rate and tested every block. A review that had only the requirements and the plan
found five faults in it (PX-1 to PX-5 in ``doc/design_review.rst``): the imputed bits dilute the
covered frames, so some changes are never detected, restarts keep bits at the old rate, an empty
window restarts a pixel that comes into view, and thresholds that follow (t + f) mod 8 lock to
periodic shifts. It was dropped before layout. The 24 bits hold no count of covered frames, so a
block with an uncovered frame stays untested, and a window at the cap is halved. A second review
found HV-1: with C and L both rounded down, one miss stays for good at an even cap. Photons and
misses are now halved apart, a remainder of one half going to the even neighbour, and HV-2, a lone
photon or miss dropped at a halving, is stated in the plan.

Tests before and after
======================

Each new test was run on the mended RTL and on the unmended one (commit fa62e4c's parent, with
both ECO patches), in the four-state simulator, with the bench and model after both ECO patches.

.. list-table::
   :header-rows: 1

   * - test
     - unmended RTL
     - mended RTL
   * - ``make sim-bench-lanes4`` (twelve runs at four lanes, three with ten empty cycles after every
       word)
     - 0 of 14 pass; every run fails on its first segment 3 word, 2,560 of them missing in rows
       (``t 43 row 10 seg 3 bank 3 missing, expected at 35``)
     - 14 of 14 pass
   * - run ``dither`` (CAP = 32, dx = 63 in odd frames and 0 in even ones, column 0 dark for 64
       frames, then bright)
     - ``column 0: 0 of 512 reports in frames 176 to 191 have E > 0``
     - 512 of 512, BENCH PASS
   * - run ``scan_traffic`` (shift at 5 ns while a frame arrives, then the reset and checked
       traffic)
     - the bank's state assertion fails 14 shift cycles in (``pce_bank.sv:340``)
     - no assertion fires, BENCH PASS
   * - run ``reset`` (east port words due at the edge that samples the fall and the next one)
     - one word missing at each of its four resets
     - BENCH PASS
   * - ``make check-reset`` on the top's synthesized netlist
     - ``FAIL async_fanout u_output.refill_count[0]$_DFFE_PP_.D,10/9``: 9 of the 10 endpoints that
       the synchronizer's cleared flops reach lie outside it
     - 3 of 3 pass, also on the routed netlist

``make sim-bench`` runs all fourteen runs at eight lanes: 14 of 14 pass on the mended RTL and 9 of
14 on the unmended one. The bank's bench, random seeds 1 and 2 and the long run, passes on the
mended RTL at eight and four lanes; seed 1 fails on the unmended RTL (2,750 errors) and on the
halving with both counts rounded down (810 errors). The ``scan_traffic`` run fails on the unmended
RTL only from a random start state: with Verilator's default start of zeros the assertion does not
fire. The halving's rounding was at first checked by the bank's bench alone (see the sign-off
runs below).

Layout
======

The release reuses the grade's flow at 709 ps with release 1.0's constraints and the bank's
budgets of release 1.3. Two faults showed in its first builds:

- The grade took the ``ts_south`` inputs 28 ps earlier on global routes for setup. At 709 ps that
  let the hold repair fill each chain with 7 to 10 buffers, which left -26 ps of setup in the
  final report and -1.7 ps at sign-off. The aim was dropped (``flow/pce_top_release/route_constraints.tcl``).
- The synchronizer's output flop is now a plain register, so release 1.0's scan swap gave it a scan
  twin and the stitch put it on a chain. The release's top has its own swap, which skips the
  synchronizer (``flow/pce_top_release/scan_swap.tcl``).

The kept build, worst setup and hold slack in ps, with the top as built again for the slew below:

========================================  ==============  ===================
stage                                     bank            top
========================================  ==============  ===================
placement, ideal clocks                   +3.9, -17.5     -34.5, +5.1
clock tree, after repair                  +24.6, +10.0    -4.3, +4.8
global route                              +14.8, +11.3    +4.6, -48.3
global route overflow, first to last      2,491 to 1      9,841 to 116
router violations, first to last          1,859 to 0      2,065 to 0
final report                              +16.5, +10.8    +8.2, +21.7
repair after routing, its own session     n/a             +21.7, +6.9, no change
========================================  ==============  ===================

The top's hold on global routes is read with its ``ts_south`` inputs taken 70 ps early, so it is
pessimistic by design. The last global route of the top left 116 tracks over on 116 edges, 4 of
them short of tracks, which routed without a violation. The whole release builds in about 9
minutes.

Sign-off runs and what they found
=================================

The first whole recording run of the bank gave SIGNOFF FAIL on ``gatesim`` alone: in the run
``shifts,noshift,scan_traffic`` on the bank's netlist, from random and all-ones start states, the
station assertion ``one_bank_reports`` fired in scan shift, since the netlist shifts scan data
through the bank's ``est_valid`` register. The stations' three assertions now wait from the first
shift cycle to the next reset, as the bank's do. They take ``scan_en`` for that alone, and both
levels' netlists and DEF files stayed byte for byte the same. ``--only gatesim`` then passed 24 of
24.

That run's mutants check found that the top's bench left mutant 0, the misses' rounding in the
halving of lane 4 (``miss_3[0]`` stuck at 1), to the bank's own bench. The ``dither`` run then
halved only column 0, lane 0 of bank 0, and its counts stay even until its last frame. It was made
to shift by 40 pixels in every odd frame, so that lanes 0 to 4 of segment 0 in every bank are halved
with random counts, and to go on for two blocks after its watch; on a copy of the RTL with that
mutant it failed with 9,600 mismatches. The next runs of both levels passed (below), and the top's
drew mutant 27, bit 8 of the halved count stuck at 1 in lane 7, which that run does not halve. The
run now shifts by 63 pixels, so every lane of segment 0 is halved in every bank but lane 7 of bank
7, and on a copy of the RTL with mutant 27 it fails with 32,512 mismatches.

The first whole recording run of the top gave SIGNOFF FAIL on ``electrical`` alone::

    fail slew/func/SS: 1 pins over; worst load_slew4789/A 0.3287 ns (at most 0.32)

The driver, a BUFx2 that the timing repair on global routes put after timestamp station 2, drives
164 um towards the north edge. The global routes read 164 ps of slew there, the routed wire 361 ps,
and the repair after routing took it to the fastest flavour, 328 ps. In the same session a BUFx4
read 286 ps in RVT. A hook after the repairs on global routes
(``flow/pce_top_release/long_nets.tcl``) now gives each buffer or inverter under four times drive
on a net whose pins span more than 130 um the four-times cell of its flavour, 148 drivers. The top
was built again from its floorplan: no slew miss in the final report, worst setup +21.7 ps and hold
+6.9 ps there, the repair after routing changed nothing, and the router left no violation.

The runs of both levels that followed passed, with the ``dither`` run at 40 pixels: the bank in
8 min 32 s and the top in 21 min 23 s. The top's drew the mutant 27 above, and the last change of
the bench made the recording runs below necessary.

Recording runs
==============

Both on commit da78a64, with ``signoff/pending`` empty, the bank first, since the top's ``levels``
check reads the bank's report:

- Bank, ``signoff run signoff/pce_bank_release.toml --record``: **SIGNOFF PASS**, 28 checks. Setup
  +10.7 ps at SS, hold +10.9 ps at FF (+22.2 ps at SS), shift setup +2.22 ns, 59.35 mW (48.6 mW in
  the SRAMs), static IR drop 0.44% VDD and 0.45% VSS, DRC 0 beyond 13,916 stock markers in 45 of 225
  windows, utilization 61.48%, port registers within 13.9 ps of the mean arrival, coverage 100% of
  lines and branches, mutants 30 of 30 and 20 of 20 caught (by the design's own bench alone 29 of 30
  and 19 of 20: mutants 30 and 94, the bypass from the result stage and the write load, are caught
  by the bank's own bench only, as in earlier releases); 9 min 8 s wall time, 5.3 GB peak memory.
- Top, ``signoff run signoff/pce_top_release.toml --record``: **SIGNOFF PASS**, 30 checks, among
  them ``[frozen]`` (ports, pins, pin order and outline against the pin table, 0 changes),
  ``levels`` on the bank's run above, the bench 15 of 15 with 1,024 cycles a frame and a latency of
  15, and the netlist simulation 24 of 24. Setup +19.4 ps at SS, hold +5.9 ps at FF (+21.6 ps at
  SS), worst shift setup +122.7 ps on the ``rst_n`` path, 497.43 mW with the banks, static IR drop
  1.18% VDD and 1.37% VSS, DRC 0 beyond the stock markers in 410 of 2,046 windows, utilization
  79.25%, port registers within 7.8 ps of the mean arrival, clock skew 26.2 ps, 14,494 timed
  endpoints, mutants 29 of 30 and 19 of 20 caught, with survivors 21, a bank's reset value of its
  latched cap, which shows only at a bank's own ports, and 96, the shifter reloading ``pending_row``
  on idle cycles, which reloads the value it already holds, both as in earlier releases; 20 min 27 s
  wall time, 9.5 GB peak memory.

Scripts and hand-off
====================

On the same build, with the bench of the runs before the last (it changes no layout),
``make release-checks`` passed every check: the floorplan of both levels (bank utilization
61.48%), SLVT 17.31% of the bank's cells (4,395 of 25,397) and 3.58% of the top's (638 of 17,828),
feed points, the pin table with its bad input, the spares check 13 of 13 at both levels (reach
25.4 um in the bank and 26.0 um in the top) with its bad inputs, both equivalence proofs, scan
shift through every chain (bank chains 770 to 772 flops, top chains 868 to 872), unknown outputs
after reset, latency 15 cycles at every bank on the netlists, the long netlist simulation, flat
timing 148 of 148 (setup +12.6 ps at ``ts_south[107]``, hold +10.9 ps at FF inside bank 0 and
+21.4 ps at SS at ``ts_south[12]``), the bank's budgets 160 of 160 at all eight placements
(``est_valid`` at least +37.3 ps), the reset structure with its bad input, and the self-tests of
the floorplan, feed point, scan and simulation checks. ``make handoff`` gathered both levels'
views, its self-test passed, and ``make handoff-timing`` held the plain SDC within 2.3 ps of
sign-off at every level, mode and corner, 32 of 32. With the final bench, ``make sim-bench`` passed 14 of 14 runs at eight lanes and ``make sim-bench-lanes4`` 14 of 14 at four.

Pictures: ``runs/pce_bank_release_route.png`` and ``runs/pce_top_release_route.png``.

CI from a fresh clone
=====================

``.ci/run`` on a fresh clone of 452e577, with an empty HOME and alone on the machine, passed 27 of 27
steps in 1,043 s (17 min 23 s to the summary, 17 min 9 s in make), 5.8 GB peak memory. Its build gave,
by SHA-256, the same files as the build that the recording runs judged:

================================================  =================
file                                              SHA-256, first 16
================================================  =================
``build/release/flow/pce_bank/final.def``         2d54eb8e3901e559
``build/release/flow/pce_bank/final.v``           1acfbccce3c948ac
``build/release/views/pce_bank/pce_bank.lef``     fe456f4b7d9cbe08
``build/release/flow/pce_top/final.def``          910b497789ad5e4d
``build/release/flow/pce_top/final.v``            0fdb59687b0a8452
``build/release/views/pce_top/pce_top.lef``       4dc63945c7e7281e
================================================  =================

The bank's LEF is byte for byte that of releases 1.0 to 1.4, since the outline and pins are
unchanged.

Release run from a fresh clone
==============================

``make signoff`` on a fresh clone of a5ea1cf, with an empty HOME and alone on the machine, ran end
to end in 39 min 2 s with exit 0, 9.6 GB peak memory. It built release 1.5 from a clean folder, gave
SIGNOFF PASS with ``--release`` on the bank (28 checks, 459 s) and on the top (30 checks, 1,122 s),
and passed every project script, the pictures, the hand-off with its self-test, and
``make handoff-timing``, 32 of 32. Its DEF files of both levels and the top's netlist equal, by
SHA-256, those that the recording runs judged. The clone lies outside the project's usual folder, so
sign-off's ``lock`` check found no lock there and was not applicable in that run; it passed in the
recording runs. An earlier attempt from a fresh clone of 452e577 stopped at the bank's release run,
whose design check found no patched testbench, since ``make signoff`` made only the patched RTL;
commit a5ea1cf makes both.

