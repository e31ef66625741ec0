===============================
R20: repeatability of the build
===============================

Two fresh clones of commit 303a93f, in ``/var/cache/pce/repeat_a/src`` and
``/var/cache/pce/repeat_b/src``, each with an empty ``build`` folder of its own, ran
``make final-top abstract-top`` side by side on 6 threads each. That builds the bank and release 1.0's
top from RTL through their final DEF, netlist and GDS, and both levels' LEF and timing views. Each
took about 3 min 45 s. Once the stamp corrections below had landed, two more fresh clones of commit
bc1117c (``repeat_c`` and ``repeat_d``) ran the same in about 3 min 30 s each. The stamp commits change no stage's
output, so both pairs build the same design.

The results were compared byte for byte with each other, with the build folder kept in the working
tree (rebuilt from commit b5e9bb0 on, whose stamp made the top's synthesis run again) and with the
fresh clone of the release run R19 (commit 9f9bed3).

Results
=======

Every file is the same in all six builds: the four clones, the working folder and R19's clone.

=================================  ========  ==========================================
file under ``build/``              SHA-256   note
=================================  ========  ==========================================
synth/pce_bank/synth.v             b625ca6f
flow/pce_bank/final.def            a4905868
flow/pce_bank/final.v              af4dbc91
views/pce_bank/pce_bank.lef        fe456f4b
views/pce_bank/pce_bank_slow.lib   c4c7762f
synth/pce_top/synth.v              646bcc42
flow/pce_top/final.def             b23a5a96
flow/pce_top/final.v               0fac2278
views/pce_top/pce_top.lef          4dc63945
views/pce_top/pce_top_slow.lib     e082cbfa
flow/pce_bank/final.gds            c0519ddf  with the dates of BGNLIB and BGNSTR zeroed
flow/pce_top/final.gds             4dbde42f  with the dates of BGNLIB and BGNSTR zeroed
=================================  ========  ==========================================

The fast and typical views of both levels match as well, and so does every stage database and
constraints file of both flows (``2_floorplan`` to ``6_final``, and the top's repaired database) in
the first pair and the working folder. A GDS carries the time at which it was written in its BGNLIB
and BGNSTR records, so the raw files differ. Read record by record with those 24 bytes set to zero,
they are equal. The top's ``route.spef`` differs only in its ``*DATE`` line. The clone that CI ran on
commit 21af24b gives the same netlists and DEF files too.

No stage differs, so the build repeats exactly at 6 threads.

Cell counts
===========

The synthesis tool's report (``cells.txt`` and ``results.txt``) counts every instance. Sign-off's
``size`` check, run alone on the same netlists, reports ``synth_cells`` without the macros and
blocks::

    PASS  size         2 of 2 items passed, 14 s
            note: cells inside pce_bank are not counted
    figures: synth_cells=9050

===================================  ===============  ======================
netlist                              synthesis tool   sign-off synth_cells
===================================  ===============  ======================
pce_bank, all six builds             21,045           21,033
pce_top, all six builds              9,058            9,050
pce_top kept in the working folder   9,068            9,060
===================================  ===============  ======================

The bank's difference is its 12 SRAMs and the top's its eight banks. The 9,060 of the kept top is the
figure that ``runs/signoff.csv`` recorded from it. R19 therefore saw two netlists of the top, not
three. The 9,050 of its release run is the fresh netlist by sign-off's count, the one that the clone
of its first run gave as 9,058 by the tool's.

Cause
=====

The kept top was stale. The stamp of the top's synthesis named the bank's LEF, but synthesis reads the
bank's slow Liberty view, so a bank change that moved that view and left the LEF, as the SRAM clock
change of run R16 did, left the kept top as it was. Commit b5e9bb0 put the view in the stamp. The
working folder's top was synthesized again after that commit, and it now gives the fresh builds'
netlist and layout.

Stamp gaps closed
=================

Every stamp of the flow (the Makefile, and the placed DEFs in ``scripts/ci.mk``) was held against
what its stage reads: the flow settings, the hooks that the flow sources and what they source in turn,
the constraints, views, databases and parasitics. The fragments of the project's own checks
(floorplan, simulations, flat timing, budgets, hand-off) keep no stamps and run in full each time.

=======  ========================================  ==============================================
commit   stages                                    added to the stamp
=======  ========================================  ==============================================
3fa6bfa  every stage that reads the constraints    the sign-off command's ``sdc.tcl``, which the
                                                   constraints source
c53e6a5  placement to repair, both levels          the constraints file that the stage loads with
                                                   the previous database (clock tree synthesis
                                                   and global routing rewrite it)
7956560  top placement, global and detailed        the bank's slow and fast Liberty views, which
         routing                                   every stage loads with the libraries
a152812  top repair                                the final stage's stamp, for the parasitics
                                                   that the repair reads (the file carries its
                                                   date)
d3aab5f  timing views, both levels                 the database that the sessions read, and for
                                                   the top its flow settings and the bank's slow,
                                                   fast and typical views
5c9705a  equivalence, both levels                  synthesis's stamp, for the stages that the
                                                   proof takes as hints (their names vary)
bc1117c  top final and repair, equivalence         a rule for the final GDS and netlists that
                                                   these stamps name, which no rule made
e6c6637  top final                                 removes only the routed DEF and parasitics,
                                                   not the routing stage's own stamp and log
=======  ========================================  ==============================================

The last one showed up on a kept build. After ``git checkout bc1117c`` in ``repeat_a``, the first
make redid every stage once, since every stamp had changed, with outputs equal to those above. The
second make routed the top again, because the final stage had deleted ``route.sha256``. After
e6c6637, a final stage forced in ``repeat_b`` left the stamp in place and the next make ran nothing.
A kept build folder such as the working one redoes every stage once after these commits.

Release 1.0
===========

Release 1.0 is commit 35dbac4. It holds the layout scripts of commit 9f9bed3 and the run records of
commit 21af24b. The review of release 1.0 rebuilt it from a fresh clone with an empty build folder
and reports that both levels gave SIGNOFF PASS with ``--release``, with the figures of R19 to 0.1 ps,
below. That rebuild was not made in this run, and its logs are not kept here. This run built the
same layouts byte for byte but did not sign them off. Run R22 signs them off again from a fresh
clone of release 1.1, whose ``make signoff`` rebuilds release 1.0 first.

=======================  ==========  ==========
figure                   pce_bank    pce_top
=======================  ==========  ==========
setup slack, SS          +26.6 ps    +22.8 ps
hold slack, FF           +10.7 ps    +17.1 ps
power, workload          n/a         495.6 mW
flat setup, SS           n/a         +2.1 ps
flat hold, FF            n/a         +6.3 ps
synth_cells (sign-off)   n/a         9,050
=======================  ==========  ==========

Not checked
===========

- Sign-off was not run on the repeatability builds, apart from the ``size`` check on the working
  folder's netlists, which equal theirs. Neither were the equivalence proofs nor the project's
  scripts. ECO 1 was not built.
- The PDK files, the flow's own scripts, and the versions of OpenROAD (extraction, pictures) and of
  the equivalence tool are in no stamp. They are taken as installed.
- The top's final and repair stamps name the bank's GDS, which carries its date, so a rerun of the
  bank's final stage redoes those two top stages even when the bank's layout is unchanged. That costs
  time and never leaves a stage stale.
- Repeatability was shown at the pinned 6 threads only.
