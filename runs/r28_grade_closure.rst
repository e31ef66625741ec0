===============================================================
R28: the 1,500 MHz grade's top closed: pins, station 1, spares
===============================================================

This record is of commits bf0e806 to 85c7603 on a kept build folder, of CI runs from fresh clones
of bf0e806 and 85c7603, of a release run from a fresh clone of 62826d5 that was stopped after its
builds, of the whole recording sign-off runs of both grade levels, and of the project's scripts
on both levels. Release 1.0 to 1.3 are unchanged.

CI from a fresh clone
=====================

CI of commit 519ef54 had failed on the grade's flow: two makes running side by side both checked
ECO 1's source stamp and raced on its temporary file. Each make now writes a temporary file of
its own and renames it (commit bf0e806). ``.ci/run`` on a fresh clone of bf0e806, with an empty
HOME, then passed 47 of 47 steps in 2,680 s (44 min 40 s), 5.8 GB peak memory.

Pins
====

The grade's pin placer had put 239 of the top's pins elsewhere than the top after ECO 2, since it
orders the frame, estimate and scan pins by the grade's own netlist. ``scripts/pin_table.py``
writes the 818 signal pins of ``build/eco2/final.def`` into ``flow/pce_top_1500/pins.txt``
(``make grade-pin-table``), and the grade's floorplan (``flow/pce_top_1500/floorplan.tcl``) places
them from it in place of release 1.3's pin placer, before the reset synchronizer's fence is drawn
from the ``rst_n`` pin. ``make grade-pins`` checks that the table equals the top after ECO 2, and
fails on the grade's earlier layout (478 lines differ) and on a table with ``clk`` moved by one
track (``grade-pins-selftest``). Every later build's DEF had the table's pins.

Station 1
=========

The repair after routing of release 1.3 (``flow/pce_top/eco.tcl``) changes the flavour of the
buffers on each ``ts_south`` chain while hold at the fast corner keeps a floor of 10 ps. In R27's
top that floor stopped every change: the worst chain read -13.7 ps of setup and +10.9 ps of hold in
the repair's session. Each chain's slack was then read in the top's own view, one corner a session
(the sign-off parasitics of R27), and flat:

- top's view: setup -14.2 ps (``ts_south[66]``), 155 chains under 0, hold at the fast corner at
  least +1.2 ps; for ``ts_south[66]``, setup -14.2 ps and hold +11.1 ps.
- flat: setup -5.9 ps (19 chains under 0), hold at the fast corner at least +1.6 ps.

So each chain has a window. Five trials followed; trials 2 and 3 repaired the same routed top.

.. list-table::
   :header-rows: 1

   * - trial
     - repair
     - top's view: setup SS, hold SS, hold FF
     - flat: setup SS, hold SS, hold FF
   * - 1 (R27's layout)
     - release 1.3's, floors 3.0 ps setup and 2.5 ps hold
     - +2.5, n/a, +1.2
     - +10.8, n/a, +1.6
   * - 2 (pins from the table)
     - the same
     - +2.1, +4.3, +3.1
     - +17.6, **-13.9**, +1.7
   * - 3
     - the grade's (``flow/pce_top_1500/eco.tcl``), floors 2.0, 20.0, 3.5 ps
     - +1.8, +19.9, +4.7
     - +16.3, +0.5, +4.4
   * - 4 (built again, spares moved)
     - the grade's, floors 1.5, 20.5, 3.5 ps
     - +3.8, +25.8, +6.7
     - +10.1, +13.1, +9.5
   * - 5 (built again from global routing, slew margin, kept)
     - the same
     - +3.7, +22.9, +6.8
     - +9.6, +8.6, +11.4

All figures in ps, each the worst of the 256 chains; "n/a" was not read. The top's view here is a
session of one corner on the flow's extraction (``route.spef``), which read setup 0.2 to 0.5 ps
better than sign-off in R27.

Trial 2 showed why one floor cannot serve: the flat timing counts the ports from a bank register,
whose early arrival takes the 5% derate over the bank's own tree, and it read station 1's hold at
the slow corner about 18 ps worse than the top's own view (``ts_south[3]``: the reference's early
arrival 524.0 ps flat against 542.2 ps in the top's view). Release 1.3's repair judges both corners'
hold against one floor, and it had made the chains faster until hold at the slow corner was left
at +4.3 ps in the top's view. The grade's repair gives each chain three floors, one for each check,
and takes the station register's flavour as a move too, since its setup and hold times narrow the
window. With the 5% derates on both clock arrivals and the data, the window at the slow corner
(setup plus hold) was only 20 to 26 ps a chain, and it widens as the chain gets faster. A repair
on buffers alone with floors of 3.0, 20.5 and 4.0 ps left 29 of 256 chains short; with the
register's flavour and the wider window deciding between equal shortfalls, none was short at
floors of 2.0, 20.0 and 3.5 ps, and one at 1.5, 20.5 and 3.5 ps. In the builds of trials 4 and 5
the flat timing read hold at the slow corner 12.7 and 14.3 ps worse than the top's view, not 18,
so the chains kept more margin there. In the kept build 3 of 256 chains stay a little short of the
repair's floors (the repair's worst setup reads +1.3 ps), each still above sign-off's and the flat
timing's bars in the table.

Spares on functional leaves
===========================

The tree builder left 11 of the top's 32 spare flops on clock leaves with no functional flop (6 in
R27's layout). The hook after the tree (``flow/spares_after_tree.tcl``) now moves each such flop to
the leaf of the nearest functional scan flop under the same clock root, up to 71.7 um away, and
removes the leaf buffers left without a load (16 in the top). The bank had none. The spares check
then passed 13 of 13 at both levels.

Slew
====

The first whole top run of this build (below) found two timestamp nets of about 156 um, from
station 2 to the buffers before station 3, at 345 and 376 ps at the slow corner against 320 ps.
The repair on global routes keeps slews 10% under the limit in release 1.3; the grade's hook before
global routing raises that margin to 30% (``flow/pce_top_1500/route_constraints.tcl``). The top
was built again from global routing; the repair after routing then read no slew miss.

Testbench
=========

The top's bench failed in every whole sign-off run with a null pointer at the watchdog's
``wait (generator != null && generator.stimulus.size() > 0)`` (R27 and again here), while the bank's
bench, the same file, passed. The wait's condition is evaluated before the generator exists. The
bench is a locked file, so a first fix in ``tb/pce_tb.sv`` failed sign-off's lock check on the bank
and was reverted. The grade now takes its own copy of ECO 2's bench with one patch
(``eco/grade_bench.patch``): the watchdog reads the stimulus's length 1 ns after time 0, when the
generator has built it, and fails the bench if there is none. The no-stimulus branch is not
exercised by any test.

The bank's GDS
==============

The grade bank's final stage removed ``final.*`` before it ran, its own stamp with it, so every
later make that named the bank's DEF built it again and wrote the GDS anew. That is what moved the
bank's GDS after its recording run in R27. Here ``make grade-pictures`` rebuilt it during the
first whole top run, whose DRC and LVS then found no bank GDS. The stage now removes only its DEF,
GDS and netlist, and a second ``make grade`` does nothing.

Release run, stopped
====================

``make signoff`` from a fresh clone of 62826d5 rebuilt every level and found release 1.0's and
ECO 1's files equal to run R22, both levels after spares equal to R24 and the top after ECO 2
equal to R25, 16 of 16 by SHA-256, and built both grade levels. It was stopped in release 1.0's
bank sign-off, after about 40 minutes, because it and the grade's runs together loaded 15 cores
with about 30 jobs, and because that commit still had the two faults above. No sign-off verdict
of that run is recorded.

Sign-off
========

Bank, whole recording run of ``signoff/pce_bank_1500.toml`` on the bank's final GDS (commit
dfade57): **SIGNOFF PASS**, 28 checks, setup +4.8 ps, hold +9.6 ps, 61.5 mW (the bank's layout is
same figures as R27's, since no spare flop of the bank moved), 1,322 s wall time beside the stopped release run, 5.2 GB peak memory.

The first whole top run of this build (commit dfade57, before the slew margin) gave SIGNOFF FAIL:
slack, frozen and levels passed, so their pending rows had to go; the bench failed on the null
pointer above; electrical found the two slews above; and DRC and LVS found no bank GDS, which the
rebuild above had removed for a while. 775 s, 7.6 GB.

Top, whole recording run of ``signoff/pce_top_1500.toml`` (commit e25e209, with
``signoff/pending`` empty): **SIGNOFF PASS**, 30 checks, among them ``[frozen]`` against the top
after ECO 2 (ports, pins, pin order, outline), ``levels`` on the bank's run above, and the bench,
15 of 15, with both bench figures (1,024 cycles a frame, latency 15). Setup +3.8 ps at SS, hold
+6.9 ps at FF (+22.8 ps at SS), 515.94 mW with the banks (the top's own cells 24.1 mW), static IR
drop 1.27%, DRC 0 beyond the stock markers, utilization 79.26%, 14,496 timed endpoints; 2,334 s
wall time, 9.2 GB peak memory.

Scripts and hand-off
====================

On the kept build (commit e25e209), ``make grade-checks`` passed: floorplan 16 of 16 and 23 of 23
(bank utilization 61.02%), SLVT 19.78% of the bank's cells (4,855 of 24,539) and 3.22% of the
top's (589 of 18,312), feed points, scan shift through every chain of both levels (35 of 35 at the
top), unknown outputs after reset, latency 15 cycles at every bank, flat timing 148 of 148, port
budgets 160 of 160 at all eight placements, the spares check 13 of 13 at both levels with its bad
inputs, the pin table with its bad input, both equivalence proofs and the long overflow run on the
netlists. ``make handoff-grade`` gathered both levels' views in ``build/handoff_1500``, and
``make handoff-timing HANDOFF_RELEASE=1.4`` held the plain SDC to the sign-off runs above within
2.6 ps at every level, mode and corner, 32 of 32. Release 1.3's ``make handoff-views`` gathered the
same copies as before with the new hand-off script.

Pictures: ``runs/pce_bank_1500_route.png`` and ``runs/pce_top_1500_route.png``, drawn again from
the kept build.

Rebuild from a fresh clone
==========================

CI from a fresh clone of 85c7603 (the commit after the records' figures; it changes only
documents, run records and ``signoff/pending`` against e25e209) passed 47 of 47 steps in 2,094 s
(34 min 54 s), 5.8 GB peak memory, with ``signoff/pending`` empty, among them the grade's layout
groups (placement, macros, grid, routing, slack and ``[frozen]`` of both levels) and the grade's
checks. Its build of the grade gave, by SHA-256, the same files as the kept build that the
recording runs judged:

==============================================  =================
file                                            SHA-256, first 16
==============================================  =================
``build/pce_1500/flow/pce_bank/final.def``      61b770a2eabab281
``build/pce_1500/flow/pce_bank/final.v``        46481e9a09c1d9bc
``build/pce_1500/views/pce_bank/pce_bank.lef``  fe456f4b7d9cbe08
``build/pce_1500/flow/pce_top/final.def``       bcd212cb428c258b
``build/pce_1500/flow/pce_top/final.v``         814f62cdc55d78ac
``build/pce_1500/views/pce_top/pce_top.lef``    4dc63945c7e7281e
==============================================  =================

The GDS files carry dates and are not compared. The grade bank's LEF equals that of the bank after
spares (run R24), as the outline and pins are release 1.3's.
