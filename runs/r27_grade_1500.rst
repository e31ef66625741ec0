====================================================
R27: the 1,500 MHz grade, first builds and sign-off
====================================================

Release 1.4 adds a speed grade at 666 ps: release 1.3's RTL after both patches
(``build/eco2/source``), synthesized afresh at 666 ps at both levels, in release 1.3's outlines
and floorplan scripts, with the spare clusters of release 1.2 placed before the clock tree
(``flow/pce_1500.mk``, ``flow/pce_bank_1500``, ``flow/pce_top_1500``, ``make grade``). This record
is of the builds of commits d55394a to 754c8fc on a kept build folder, of the whole recording
sign-off runs of both levels, and of the project's scripts on both levels. It is not a release
run, and no CI run or ``make signoff`` was timed on the grade.

Release 1.0 to 1.3 stay as they were. The spare cluster plan moved from ``flow/spares.tcl`` into
``flow/spares_clusters.tcl``, which both spares stages share; the spares stage of both levels and
ECO 2 were built again and gave runs R24's and R25's DEF, netlist and LEF files by SHA-256.

Synthesis and the bank
======================

At 666 ps the bank synthesizes to 21,553 cells with 3,082 registers, with the clock met by 2 ps
on the synthesis tool's layout estimate. Its flow places 32 spare clusters (480 cells, 32 spare
flops, 128 tie nets) before the tree. The tree builder split each spare tie into one tie a pin
(512 added ties, which also broke the spare names) until every spare but the flops was kept from
it; the flops are kept from repair in the hook after the tree. The flow's last report read
+5.6 ps of setup.

The bank's port budgets are those of release 1.3 but ``est_valid``, which leaves the top 425 ps
and the bank 216 ps at 666 ps (``constraints/pce_bank_1500.sdc``; derivation in
``doc/plan.rst``, *Period split of the 1,500 MHz grade*).

The whole recording run of ``signoff/pce_bank_1500.toml`` gave **SIGNOFF PASS**, 28 checks: setup
+4.8 ps, hold +9.6 ps, 61.5 mW, 14,424 timed endpoints; 776 s wall time, 5.2 GB peak memory.
The bank's floorplan check passed 16 of 16 (utilization 61.02%), SLVT 19.78% of cells (4,855 of
24,539, against 32%), scan shift through all four chains with their polarity, equivalence of the
routed netlist (32 s), and the spares check 13 of 13.

The top: the timestamp inputs
=============================

The first routed top met setup everywhere and missed hold on the ``ts_south`` chains. The flat
timing (``make grade-flat``) now prints each term of station 1's equation and station 3's, and
the worst port register's clock offset from the reference register. In each row the clock
arrival of station 1 is taken early and the reference late for setup, and the other way for hold,
so the offsets carry the clock derates.

.. list-table::
   :header-rows: 1

   * - trial (flow-only aims on ``ts_south``)
     - station 1 setup, SS
     - station 1 hold, SS and FF
     - station 1 setup terms, SS: clock offset, data path, setup time
     - station 3 setup and hold
     - port register offset, SS and FF
   * - none
     - +38.2
     - -53.2, -18.7
     - -73.5, 110.8, 28.6
     - +23.3, +18.9
     - +15.2, -18.3
   * - max 362, min -50
     - +8.7
     - -27.8, -0.0
     - -77.3, 131.9, 33.1
     - +12.1, +18.1
     - +12.2, -18.9
   * - max 362, min -85
     - +13.2
     - -22.0, -0.4
     - -70.8, 144.0, 23.1
     - +18.6, +16.1
     - +16.0, -15.9
   * - min -85, odd chain fixed
     - -8.9
     - met, +4.0
     - -73.7, 162.6, 23.6
     - +37.4, +23.1
     - +11.1, -11.2
   * - min -70, odd chain fixed (kept)
     - -5.9
     - met, +1.6
     - -71.9, 161.5, 23.5
     - +32.4, +21.7
     - +12.9, -11.3

All figures in ps.

The first trial gives the gap that set the aims: on global routes the worst station 1 input read
+10.4 ps of setup and about +26 ps of hold, and flat on the extracted layout +38.2 ps and
-53.2 ps. The aims take the inputs 28 ps earlier for setup and let them change before the
reference, in the flow alone (``flow/pce_top_1500/route_constraints.tcl``). The fourth trial
also changed the scan stitch (below), which moved the placement, and the same aim then gave about
two more hold buffers a bit: the outcome moves by 20 ps or so between placements. Station 1's
flops stay where release 1.3's fence puts them, and port registers stay within 19 ps of the
reference at both corners, inside the 30 ps of sign-off.

Station 1's setup misses by 5.9 ps flat and 14.1 ps in the top's own view. The per-bit window
exists, since hold meets with +1.6 ps and setup misses on other bits, but the repair after routing
(``flow/pce_top/eco.tcl``) only swaps flavours and judges the top's view. Not done: station 1's
flops one cell from their pins, and a repair that judges each chain flat.

The top: other findings
=======================

- Scan: with ECO 1's and ECO 2's registers in the synthesis, the top has an odd number of flops,
  so one chain took an odd share and ended inverted (31 of 32 chains passed). The grade's hook
  makes that chain's port buffer an inverter (``flow/pce_top_1500/scan_polarity.tcl``); scan shift
  then passed 35 of 35.
- Spares: 6 of the 32 spare flops sit on clock leaves with no functional flop, because the tree
  builder clustered them on leaves of their own (``grade_spares_top`` in ``signoff/pending``). The
  check's bad inputs fail at both levels: a spare without dont_touch and a spare flop without a
  clock.
- Pins: the grade's pin placer puts the ``in_``, ``est_`` and scan pins by region from the grade's
  own placement, so ``[frozen]`` fails on pins and pin order against the top after ECO 2 (239
  pins moved). Outline and ports are kept.

Whole recording run of ``signoff/pce_top_1500.toml``: **SIGNOFF FAIL**, 25 passed; failed bench,
frozen, slack, levels and goals, each in ``signoff/pending``. Setup -14.1 ps at SS (153 of 6,803
endpoints, all ``ts_south`` into station 1), hold +1.2 ps, 23.97 mW, DRC, LVS, IR and routing
passed; 1,722 s wall time, 9.4 GB peak memory. Its bench failed every run with a null pointer at
the bench's watchdog wait (``pce_tb.sv`` line 1070); the same bench on the same top passed 15 of
15 in a run of its own (``--only bench``), and a bench-only recording run gave the two bench
figures, 1,024 cycles a frame and latency 15. The bench figures are written only by a passing
bench, so a whole run whose bench fails leaves them out of the record: that is how release
1.3's row lost them too, but why this bench build failed is not traced. The ``levels`` check
found no bank run on this GDS, because a rebuild after the bank's recording run wrote the GDS
again with new dates.

The project's scripts on the grade (``make grade-checks``): floorplan 16 of 16 and 23 of 23,
SLVT 19.78% and 4.96% (911 of 18,355), feed points equal to the committed list, scan shift on
both levels, unknown outputs after reset, latency 15 cycles at every bank, the long overflow run
on the netlists (34.2 s), port budgets 160 of 160 at all eight placements, equivalence of both
routed netlists, and the spares' bad inputs passed. Flat timing passed 144 of 148 (setup) and
the top's spares check 12 of 13.

Pictures: ``runs/pce_bank_1500_route.png`` and ``runs/pce_top_1500_route.png``.
