=====================
R24: release 1.2 run
=====================

A fresh clone of commit 1340a71, in an empty folder with no build folder and no folder beside it, ran
``make signoff`` with the environment cleared but for ``PATH`` and an empty home folder. That builds
release 1.0 at both levels from RTL to GDS, ECO 1 on the routed top (run R21) and the spare cells of
both levels (run R23), checks release 1.0's and ECO 1's netlists and DEF files against run R22's
SHA-256, runs the sign-off command with ``--release`` on all five configurations one after the other,
and then the project's scripts on release 1.0's top, on the top after ECO 1 and on both levels after
spares, with the hand-off. It ended with exit 0 after 99 min 8 s of wall time. A CI run of the same
commit (``.ci/run``, also from a fresh clone with an empty home folder) shared the machine with it and
passed 33 of 33 steps in 29 min 40 s. An earlier CI run, of commit 64a014c, which holds the same flow
and checks, passed 33 of 33 in 33 min 7 s while the machine also ran the top's recording sign-off run.

Release 1.0 and ECO 1
=====================

The netlists and DEF files of release 1.0 and of ECO 1 equal those of run R22 (SP-4)::

    PASS r22_sha256 build/synth/pce_bank/synth.v b625ca6f
    PASS r22_sha256 build/flow/pce_bank/final.def a4905868
    PASS r22_sha256 build/flow/pce_bank/final.v af4dbc91
    PASS r22_sha256 build/synth/pce_top/synth.v 646bcc42
    PASS r22_sha256 build/flow/pce_top/final.def b23a5a96
    PASS r22_sha256 build/flow/pce_top/final.v 0fac2278
    PASS r22_sha256 build/eco1/synth/synth.v e6c1364f
    PASS r22_sha256 build/eco1/final.def e06e009b
    PASS r22_sha256 build/eco1/final.v 40d33504

The comparison was seen to fail in the working folder when one expected checksum was wrong
(``FAIL r22_sha256 build/eco1/final.def e06e009b ==00000000``). The levels after spares also equal the
working folder's of run R23: bank DEF ``74442d81``, netlist ``e6e8efcf`` and LEF ``fe456f4b`` (release
1.0's), top DEF ``97b5f150`` and netlist ``d62e9956``.

Sign-off
========

::

    SIGNOFF PASS pce_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS pce_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS  frozen       8 of 8 items passed, 102 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pce_bank_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 80 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pce_top_spares: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in a clone with no locked folder beside it. Every figure of both levels after
spares equals its recording run's (run R23), but the bank's mutant scores. At the release bars the bank's
own bench does not count, and both bank configurations caught 28 of 30 mutants in the general draw and
19 of 20 in the control draw: mutants 28, 30 and 94 are caught only by the bank's bench (run R06). The
recording run, which counts that bench, caught all of them.

Project scripts
===============

Every script passed with no failed item (``make -k`` on both groups, exit 0). On both levels after
spares: the floorplan checks (16 and 23 items, 32 spare flops exempt from each level's chain items) with
their bad inputs, the SLVT share (15.73% and 5.94%), the supply feed points, the scan shift through the
4 chains of the bank and all 32 of the top (288 spare flops exempt), unknown outputs after reset, the
netlist latency (15 cycles at every bank), flat timing (148 of 148, setup +0.1 ps at SS and hold +5.3
ps at FF, as in run R23), the bank port budgets (160 of 160), the equivalence proofs of both routed
netlists, the spares check (13 of 13 at each level) and its five bad inputs, the pictures, the hand-off
views and the hand-off timing (32 of 32 within 0.7 ps of sign-off), with its bad inputs. The scripts of
release 1.0's top and of the top after ECO 1 passed as in run R22 (flat setup +2.6 ps, hold +6.4 ps after
ECO 1).

What was not run
================

- ``make signoff`` does not run the spares check's bad layouts on the top's database, only on the
  bank's.
- No fix that uses the spares was tried.
