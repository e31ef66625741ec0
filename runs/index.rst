====
Runs
====

One row for each run that decided something. Slack is at the slow corner for setup and at the fast
corner for hold, in ps; overflow is the global router's count of edges over capacity after its last
pass; DRC is the router's violation count after detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - R01
     - ec3bb2e
     - bank, top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank 10,889.5 um2 of cells and SRAMs
   * - R02
     - ec3bb2e
     - bank
     - placement, ideal clock
     - -37.2
     - -68.7
     - -9.9
     - 0 (trial)
     - n/a
     - die 140.454 x 140.670 um
   * - R03
     - ecae266
     - top
     - placement, ideal clock
     - +63.8
     - 0
     - -4.2
     - 10 edges over by one
     - n/a
     - die 617.382 x 329.940 um
   * - R04
     - 158508d
     - top (RTL)
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R05
     - 2330c06
     - bank
     - sign-off, SIGNOFF PASS
     - +22.4
     - 0
     - +10.0
     - 0
     - 0
     - die 19,758 um2, utilization 61.38%
   * - R06
     - d3d090a
     - bank (RTL)
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R07
     - 4bafd93
     - top
     - routed, partial sign-off
     - +5.3
     - 0
     - +5.0
     - 0
     - 0
     - die 617.382 x 329.940 um
   * - R08
     - 1fbb11c
     - top
     - routed, partial sign-off, flat timing
     - +23.0
     - 0
     - +10.9
     - 0
     - 0
     - 17,308 placed cells, 2,384 um2
   * - R09
     - 0730dfb
     - both
     - CI on a fresh clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R10
     - 1fbb11c
     - top
     - sign-off, SIGNOFF FAIL (crossings, ir, drc)
     - +23.0
     - 0
     - +10.9
     - 0
     - 0
     - die 203,699 um2, 493.7 mW
   * - R11
     - 8aefe73
     - both
     - RTL freeze
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - outlines as in R05 and R10
   * - R12
     - 0730dfb
     - both
     - scan shift, unknown outputs, netlist latency, flat timing
     - +21.7 (flat)
     - 0
     - +10.0 (flat)
     - n/a
     - n/a
     - n/a
   * - R13
     - 870859b
     - top
     - sign-off, SIGNOFF FAIL (slack -5.6 ps, one slew pin)
     - -5.6
     - -52.9
     - +19.4
     - 0
     - 0
     - 17,812 placed cells, 494.4 mW, IR 1.76%
   * - R14
     - 3cee667
     - top
     - sign-off, SIGNOFF PASS
     - +19.1
     - 0
     - +18.7
     - 0
     - 0
     - 17,812 placed cells, 494.5 mW, IR 1.76%
   * - R15
     - 3cee667, 7b28334
     - both
     - CI and make signoff on a fresh clone
     - +19.1
     - 0
     - +18.7
     - 0
     - 0
     - as in R14
   * - R16
     - 691850a, 0f85994
     - bank
     - SRAM clocks ahead of the registers, sign-off, SIGNOFF PASS
     - +26.6
     - 0
     - +10.7
     - 0
     - 0
     - 23,539 placed cells (3,229 to 1,564 hold buffers), 59.1 mW, IR 0.61%
   * - R17
     - 691850a, 517dcdb
     - both
     - bank port budgets at the eight placements, 141 of 160 items, then 160 of 160
     - +21.8 (flat)
     - 0
     - +10.5 (flat)
     - n/a
     - n/a
     - n/a
   * - R18
     - 517dcdb
     - both
     - plain hand-off SDC timed against sign-off, within 2.0 ps
     - bank +21.8, top +20.1 (sign-off +20.7)
     - 0
     - bank +10.5, top +15.9 (sign-off +15.5)
     - n/a
     - n/a
     - n/a
   * - R19
     - 4d4da1c, 838dfe4, 9f9bed3
     - both
     - release runs from a fresh clone; top IR 2.24% at the first, SIGNOFF PASS at the release bars at the last
     - bank +26.6, top +22.8
     - 0
     - bank +10.7, top +17.1
     - 0
     - 0
     - 205,900 placed cells in all, 495.6 mW, IR 1.23%
   * - R20
     - 303a93f, bc1117c
     - both
     - four fresh builds through the final DEF and views, equal byte for byte; no sign-off run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - layouts as in R19, 9,050 synthesized cells in the top by sign-off's count
   * - R21
     - 36d3202, fb6b63f
     - top
     - ECO 1 (DROPPED) on the routed top of release 1.0 from an empty build, whole recording sign-off run, SIGNOFF PASS
     - top +21.7
     - 0
     - top +17.4
     - 0
     - 0
     - 280 cells added, 36 removed, 520 nets routed again; 495.7 mW, IR 1.23%
   * - R22
     - fb6b63f, e64f3b9
     - both
     - release 1.1: make signoff from a fresh clone, SIGNOFF PASS at the release bars on the bank, release 1.0's top and the top after ECO 1, every script passes
     - bank +26.6, top +21.7 (release 1.0 +22.8)
     - 0
     - bank +10.7, top +17.4 (release 1.0 +17.1)
     - 0
     - 0
     - 206,100 placed cells in all, 495.7 mW, IR 1.23%
   * - R23
     - c855a5d, 8fb8deb
     - both
     - spare cells at both levels: 32 clusters a level, 480 cells added, none moved; clock wires held; SIGNOFF PASS on both levels after spares (recording runs)
     - bank +27.2, top +21.5; flat +0.1
     - 0
     - bank +10.5, top +17.8; flat +5.3
     - 0
     - 0
     - 24,019 and 18,300 placed cells, 496.2 mW, IR 1.23%
   * - R24
     - 1340a71
     - both
     - release 1.2: make signoff from a fresh clone, release 1.0 and ECO 1 equal to R22, SIGNOFF PASS at the release bars on all five configurations, every script passes; CI 33 of 33 in 29 min 40 s
     - bank +27.2, top +21.5; flat +0.1
     - 0
     - bank +10.5, top +17.8; flat +5.3
     - 0
     - 0
     - 210,450 placed cells in all, 496.2 mW, IR 1.23%
   * - R25
     - 9bba2a5, e5f741f, 555f599
     - top
     - ECO 2 in metal alone: 11 spares used, 0 cells added, removed, moved or resized, 30 nets routed again, clock wires held, M8, M9 and V7 to V9 unchanged; SIGNOFF PASS on the top after ECO 2 (recording run)
     - top +21.5; flat +1.4
     - 0
     - top +17.8; flat +5.8
     - 0
     - 0
     - 18,300 placed cells, 496.2 mW
   * - R26
     - 633cd17 (earlier in parts: ef023bc, 6a1362e, 501c0fe)
     - both
     - release 1.3: make signoff from a fresh clone of 633cd17, end to end in 222 min, exit 0; every level equal to R22, R24 and R25, SIGNOFF PASS at the release bars on all six configurations, every script and the hand-off of the top after ECO 2 pass. An earlier run passed only in three parts, after two fixes (a missing recorded figure, a missing input of ECO 2's views)
     - bank +27.2, top +21.5; flat +1.4
     - 0
     - bank +10.5, top +17.8; flat +5.8
     - 0
     - 0
     - 210,450 placed cells in all, 496.2 mW, IR 1.23%
   * - R27
     - d55394a to 754c8fc
     - both, 1,500 MHz grade
     - release 1.4 in progress: both levels built at 666 ps with spares before the tree; the bank's recording run SIGNOFF PASS; the top's SIGNOFF FAIL on ts_south setup, frozen pins, bench, levels and goals, each pending
     - bank +4.8, top -14.1; flat -5.9
     - top -714 (sign-off)
     - bank +9.6, top +1.2; flat +1.6
     - 0
     - 0
     - 61.5 mW a bank, 23.97 mW top alone
   * - R28
     - bf0e806 to 85c7603
     - both, 1,500 MHz grade
     - release 1.4 on a kept build: pins from ECO 2's top, the grade's repair of the ts_south chains after routing, spare flops on functional leaves, the grade's bench patch; whole recording runs SIGNOFF PASS on both levels with signoff/pending empty; CI 47 of 47 from a fresh clone of 85c7603 in 34 min 54 s, its grade files equal to the kept build's by SHA-256
     - bank +4.8, top +3.8; flat +9.6 (station 1)
     - 0
     - bank +9.6, top +6.9; flat +8.6 SS, +11.4 FF (station 1)
     - 0
     - 0
     - 61.5 mW a bank, 515.9 mW top with banks, IR 1.27%
   * - R29
     - fa62e4c to the commit of this record
     - both, release 1.5
     - release 1.5: the four RTL mends (LANES = 4 segment 3, the halving of edge windows at the cap, the reset synchronizer's output register, assertions in scan shift), each with a test that fails on the unmended RTL; two reviews of the pixel rule; layout afresh at 709 ps in the frozen outlines and pins; whole recording runs SIGNOFF PASS on both levels with signoff/pending empty; every project script passes; hand-off SDC within 2.3 ps of sign-off
     - bank +10.7, top +19.4; flat +12.6 (station 1)
     - 0
     - bank +10.9, top +5.9; flat +10.9 FF (in a bank), +21.4 SS
     - 116
     - 0
     - 59.4 mW a bank, 497.4 mW top with banks, IR 1.37%
