=====================
R26: release 1.3 run
=====================

End to end at 633cd17
=====================

A fresh clone of commit 633cd17, the last commit of release 1.3's records, in an empty folder with no
build folder and no folder beside it, ran ``make signoff`` with the environment cleared but for
``PATH`` and an empty home folder, alone on the machine. It ended with exit 0 after 222 min 1 s, with
no step failing and no step run again by hand. The wall times, read from the times of the run's own
files (the small gaps between parts are left out):

.. list-table::
   :header-rows: 1

   * - Part
     - Start (UTC)
     - Wall time
   * - builds of release 1.0, ECO 1 and both levels after spares, and the SHA-256 checks
     - 00:37
     - 9 min 42 s
   * - sign-off of ``pce_bank``
     - 00:46
     - 15 min 36 s
   * - sign-off of ``pce_top``
     - 01:02
     - 38 min 54 s
   * - sign-off of ``pce_top_eco1``
     - 01:41
     - 33 min 5 s
   * - sign-off of ``pce_bank_spares``
     - 02:14
     - 13 min 33 s
   * - sign-off of ``pce_top_spares``
     - 02:28
     - 37 min 40 s
   * - ECO 2's build and the sign-off of ``pce_top_eco2``
     - 03:06
     - 38 min 53 s
   * - the project's scripts on every level, with the hand-off
     - 03:45
     - 34 min 3 s

What it showed:

- the 14 files of release 1.0, ECO 1 and both levels after spares equal runs R22 and R24 by SHA-256
  (the hashes in *Builds* below), and ECO 2 gave run R25's DEF (``4f4a5577``) and routed netlist
  (``69d6f12c``);
- SIGNOFF PASS with ``--release`` on all six configurations, each in one go (the six summary lines
  are the five SIGNOFF PASS lines and the last line of *Sign-off* below); on ``pce_top_eco2``, ``frozen`` 12 of 12, ``goals`` 9 of 9 and ``record`` 17 of 17, the
  recorded figures repeated (setup +21.455 ps, hold +17.786 ps, 496.16 mW), and the mutants with
  survivors 20, 29 and 97;
- every project script passed, on the top after ECO 2 with the figures of *Project scripts* below:
  floorplan 23 of 23, SLVT 5.94%, scan 35 of 35 with ``scan_polarity`` 32 of 32, spares 18 of 18, 295
  clock nets held, unknown outputs 8 of 8, latency 15 cycles at every bank, flat timing 148 of 148
  (setup +1.4 ps, hold +5.8 ps, the same reference registers), budgets 160 of 160, the equivalence
  proof, the bench's 12 runs and its five wrong copies failing, the overflow run on the routed netlist
  (50.7 s here), the picture equal byte for byte to ``runs/pce_top_eco2.png``, and the hand-off (its
  manifest naming release 1.3, from commit 633cd17) with its timing 32 of 32 within 0.7 ps of
  sign-off.

The rest of this record is the earlier run, which passed only in parts, and the CI run.

Earlier run, in parts
=====================

A fresh clone of commit ef023bc, in an empty folder with no build folder and no folder beside it, ran
``make signoff`` with the environment cleared but for ``PATH`` and an empty home folder. That builds
release 1.0 at both levels from RTL to GDS, ECO 1 on the routed top (run R21), the spare cells of both
levels (run R23) and ECO 2 on the top after spares (run R25), checks the netlists and DEF files of the
first four against runs R22 and R24 by SHA-256, runs the sign-off command with ``--release`` on all six
configurations one after the other, and then the project's scripts on every level, with the hand-off.

The run did not pass in one go. It found two faults, each fixed by a commit that changes no design file,
and the rest of the run was finished in the same clone after each fix:

1. ``pce_top_eco2`` failed only its ``record`` check, 14 of 15 items, after 2 h 54 min of wall time:
   ``runs/signoff.csv`` held no ``bench_frame_cycles`` or ``bench_latency_cycles`` for it. The row of
   run R25 had every other figure. Why those two were missing was not traced. A recording run of the
   bench alone on the release build (``--only bench --record``, 15 of 15 items) gave 1,024 cycles a
   frame and a latency of 15 cycles, as for the top after spares, and commit 6a1362e adds the two
   lines. In the same clone at that commit, the sign-off command with ``--release`` on
   ``pce_top_eco2`` then gave SIGNOFF PASS in 33 min 54 s.
2. The project's scripts (``make signoff-scripts``) passed their first two groups, the scripts of
   release 1.0's top and ECO 1 and those of both levels after spares, but the third group stopped at
   the views of the top after ECO 2: their recipe compares the new LEF with the LEF of the top after
   spares, which no earlier target of a clean build had made, so the comparison failed and the
   hand-off and its timing had nothing to read. The working folders of run R25 had that LEF from an
   earlier stage. Commit 501c0fe makes it an input of the views, and ``make signoff-scripts`` was run
   again in the same clone at that commit.

So that run did not pass end to end at one commit; the run at 633cd17 above did. What passed of it,
in one clone and on one build, is: the builds and checksums and the first five sign-off configurations
at ef023bc, the sixth at 6a1362e, and all project scripts at 501c0fe. Commit 6a1362e adds two lines to
the rows of ``pce_top_eco2`` alone, and 501c0fe changes only the recipe of ECO 2's views, so neither
changes what the builds or the first five configurations use.

Builds
======

Every level was built from RTL in the clone. The netlists and DEF files of release 1.0, ECO 1 and both
levels after spares equal those of runs R22 and R24::

    PASS r22_sha256 build/synth/pce_bank/synth.v b625ca6f
    PASS r22_sha256 build/flow/pce_bank/final.def a4905868
    PASS r22_sha256 build/flow/pce_bank/final.v af4dbc91
    PASS r22_sha256 build/synth/pce_top/synth.v 646bcc42
    PASS r22_sha256 build/flow/pce_top/final.def b23a5a96
    PASS r22_sha256 build/flow/pce_top/final.v 0fac2278
    PASS r22_sha256 build/eco1/synth/synth.v e6c1364f
    PASS r22_sha256 build/eco1/final.def e06e009b
    PASS r22_sha256 build/eco1/final.v 40d33504
    PASS r24_sha256 build/spares/pce_bank/final.def 74442d81
    PASS r24_sha256 build/spares/pce_bank/final.v e6e8efcf
    PASS r24_sha256 build/spares/pce_bank/views/pce_bank.lef fe456f4b
    PASS r24_sha256 build/spares/pce_top/final.def 97b5f150
    PASS r24_sha256 build/spares/pce_top/final.v d62e9956

ECO 2's build gave run R25's files: final DEF ``4f4a5577`` and netlist ``69d6f12c``.

Sign-off
========

::

    SIGNOFF PASS pce_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS pce_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS pce_bank_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_top_spares: 30 passed; not applicable: lock, antenna, rebuilt, faults
    FAIL  record       14 of 15 items passed, 0 s
    SIGNOFF FAIL pce_top_eco2 (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

and after commit 6a1362e::

    PASS  frozen       12 of 12 items passed, 119 s
    PASS  ir           2 of 2 items passed, 916 s
    PASS  drc          3 of 3 items passed, 2024 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pce_top_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in a clone with no locked folder beside it. On ``pce_top_eco2`` the
``frozen`` items are 0 changes to ports, pins, pin order, outline, placement, base layers, clock tree
and M8, M9, V7, V8 and V9, and the goals hold 30 nets routed again (33 at most) and 0 cells added,
removed, moved or resized. Its figures equal those of run R25: setup +21.5 ps at SS, hold +17.8 ps at
FF, 496.16 mW, 14,496 timed endpoints, 400,890 um of wire and 9,120 synthesized cells. Static IR drop
is 1.13% on VDD and 1.23% (8.59 mV) on VSS, the figures of the top after spares in this run, and the
port register skew 8.5 ps at FF. The mutants of the twice-patched top caught 28 of 30 in the general
draw and 19 of 20 in the control draw, with survivors 20, 29 and 97, as before ECO 2.

Project scripts
===============

The first ``make signoff-scripts``, at commit 6a1362e, passed the scripts of release 1.0's top and ECO 1
and those of both levels after spares as in run R24, and on the top after ECO 2 the floorplan, SLVT
share, spares, clock wire, scan, unknown-output, latency, flat timing and budget checks, the
equivalence proof, ECO 2's timing figures, the bench's 12 runs and its wrong copies, and the picture;
it failed on ECO 2's views, the hand-off and the hand-off timing (above). The second, at commit
501c0fe, ended with exit 0 after 23 min 52 s. It ran every check again but the equivalence proof and
ECO 2's timing figures, whose content stamps had not changed since they passed in the first. On the top
after ECO 2:

- floorplan 23 of 23 items with the spares that ECO 2 uses; SLVT share 5.94% (1,087 of 18,300);
  supply feed points;
- scan shift through all 32 chains, ``scan_polarity`` 32 of 32, 3,169 top flops chained with 1 used
  and 287 unused spare flops exempt, and its self-test on the layout without the flag flop's inverter
  failing ``scan_polarity`` as it must;
- spares check 18 of 18: the 11 used spares and their 36 connections as listed, 310 of 320 gates and
  31 of 32 flops unused; clock wires: 295 clock nets, none with a new pin, all keep their wiring;
- unknown outputs after reset 8 of 8, latency 15 cycles at every bank;
- flat timing 148 of 148 items: setup +1.4 ps at SS (``ts_south[130]`` into station 1) and hold
  +5.8 ps at FF (station 3 to ``ts_north[40]``), with reference registers ``count_3[2]`` at 585.6 ps
  (SS) and ``bias_2[6]`` at 369.0 ps (FF), as in run R25; bank port budgets 160 of 160;
- the equivalence proof of the routed netlist against the patched RTL: equivalent;
- ECO 2's timing figures, as in run R25: the flag flop's D +134.2 ps setup at SS and +64.5 ps hold at
  FF, ``rsp_stage_word[5]`` +103.8 ps and +45.0 ps, and the worst hold of a flop behind a tap +34.8 ps
  at FF (``rsp_line[5]``);
- the bench's 12 runs on the patched RTL, its overflow run on the routed netlist (38.1 s), and its
  five wrong copies of ECO 2, each failing;
- the picture, equal byte for byte to ``runs/pce_top_eco2.png``;
- the views: the top's LEF after ECO 2 equals the LEF after spares (``4dc63945``);
- the hand-off in ``build/handoff``, whose manifest names release 1.3 and takes ``pce_top`` from
  ``build/eco2`` (DEF ``4f4a5577``, routed netlist ``69d6f12c``) and ``pce_bank`` from
  ``build/spares``; the hand-off timing 32 of 32, the plain SDC within 0.7 ps of sign-off at every
  level, mode and corner (top after ECO 2: setup +20.8 ps against +21.5 ps at SS, hold +17.5 ps against
  +17.8 ps at FF), and its four bad inputs, each failing.

CI
==

``.ci/run`` from a fresh clone of commit 3fba138, with an empty home folder and nothing else running
on the machine, passed 40 of 40 steps in 66 min 39 s. That misses the aim of about 40 min. The load
average read once, 60 min in, was 1.3 over one minute and 2.9 over fifteen: the steps run one after
the other, and only some of them use several threads.

Three later CI runs, each from a fresh clone and alone on the machine, changed the order of the steps:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Result
   * - 9434a08
     - function steps and the bench's self-tests beside the flow; the five sign-off runs on layouts
       side by side
     - 40 of 40 in 34 min 21 s; but the logs show no ``frozen`` check in the layout runs on the
       levels after spares and on the top after ECO 2 (below)
   * - 51d0c3d
     - ``frozen`` given back to those three runs
     - 39 of 40 in 39 min 12 s: the kernel ran out of memory and stopped a router of the bank's
       ``routing`` check (``openroad exited with -9``), with five runs side by side; all three
       ``frozen`` checks passed (8, 8 and 12 items)
   * - 12784ff
     - the sign-off runs on layouts one at a time
     - 40 of 40 in 46 min 19 s, ``frozen`` passing on all three

That still misses the aim of about 40 min.

The missing ``frozen`` check: the three layout steps were written as ``$(call ci_step,NAME,... --only
$(CI_LAYOUT_CHECKS),frozen --out ...)``. Make splits a ``$(call)`` at every comma written into it, so
the command ended at ``--only placement,macros,grid,routing,slack`` and ``frozen`` and ``--out`` went
into an argument that the step never reads. The runs then passed without ``[frozen]``, in the default
folder. This was so from the first CI step with ``[frozen]`` (ECO 1, release 1.1), and the README's CI
description said the opposite. A scan of every ``$(call)`` in the project's make files against the
highest argument its definition reads found these three and no other. The release runs (``make
signoff``) run the whole configuration with ``--release``, ``[frozen]`` included, and did not depend
on this.

What was not run
================

- CI's layout runs before commit 51d0c3d did not check ``[frozen]`` (above); no check of the project
  catches a comma that splits a ``$(call)``: the scan above ran once and is not part of the project.
- ``make signoff`` does not run the spares check's bad layouts on the top's database, only on the
  bank's.
