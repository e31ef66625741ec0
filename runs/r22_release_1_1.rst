========================
R22: release 1.1 run
========================

A fresh clone of commit fb6b63f, in an empty folder with no build folder and no folder beside it, ran
``make signoff``. That builds release 1.0 at both levels from RTL to GDS, the bank's views, the top,
then ECO 1 on the routed top (run R21), and runs the sign-off command with ``--release`` on the bank,
on release 1.0's top and on the top after ECO 1, then the project's scripts on the top after ECO 1
and the hand-off. It ended with exit 0 after 58 min 48 s of wall time. A CI run of the same commit
(``.ci/run``, empty home folder, environment cleared but for ``PATH``) shared the machine for its
first 31 minutes and passed 35 of 35 steps in 31 min 25 s.

Sign-off
========

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pce_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 64 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pce_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in a clone with no locked folder beside it. The top after ECO 1 repeated
its recorded figures (run R21, commit fb6b63f) exactly, and the bank and release 1.0's top gave the
figures of run R19.

=================================  ==============  ==============  ==============
figure                             pce_bank        pce_top,        pce_top,
                                                   release 1.0     after ECO 1
=================================  ==============  ==============  ==============
setup slack, SS                    +26.6 ps        +22.8 ps        +21.7 ps
hold slack, FF                     +10.7 ps        +17.1 ps        +17.4 ps
shift: register setup, SS          +2,216.5 ps     +4,313.8 ps     +4,312.7 ps
shift: reset recovery, SS          n/a             +130.6 ps       +129.6 ps
port register skew, worst corner   4.6 ps          8.5 ps          8.2 ps
static IR drop, VDD / VSS          0.61% / 0.41%   1.13% / 1.23%   1.13% / 1.23%
power, workload, TT                59.1 mW         495.6 mW        495.7 mW
synth_cells (sign-off)             21,033          9,050           9,125
cell area                          3,080.4 um2     2,436.6 um2     2,459.2 um2
wire length                        159,534 um      398,220 um      399,955 um
timed endpoints                    14,424          14,428          14,492
=================================  ==============  ==============  ==============

The top's "shift setup +130.6 ps" that the README gave for release 1.0 (from run R14 on) is the
recovery check of the reset synchronizer in shift mode. Its register setup in shift mode is
+4.31 ns. The README now gives both.

Project scripts
===============

Every script passed on the top after ECO 1, with no failed item: the floorplan checks and their bad
inputs, the SLVT share, the supply feed points, the scan shift through all 32 chains of the top and
the 4 of the bank, unknown outputs after reset (8 of 8), the netlist latency (15 cycles at every
bank), flat timing (148 of 148, setup +2.6 ps at SS from ``ts_south[130]`` into station 1, hold
+6.4 ps at FF from station 3 to ``ts_north[40]``), the bank port budgets (160 of 160), the
equivalence proof of the routed netlist after ECO 1 against the patched RTL, the hand-off views,
and the plain hand-off SDC against sign-off (32 of 32, within 2.1 ps). The hand-off manifest names
``build/eco1`` as the source of every ``pce_top`` file, and its layout check matched the DEF and
netlist that sign-off judged.

Repeatability
=============

The clone's files were compared with the working folder's build of run R21 (commit 36d3202) on the
same machine. They are the same byte for byte:

=================================  ========
file under ``build/``              SHA-256
=================================  ========
synth/pce_bank/synth.v             b625ca6f
flow/pce_bank/final.def            a4905868
synth/pce_top/synth.v              646bcc42
flow/pce_top/final.def             b23a5a96
flow/pce_top/final.v               0fac2278
eco1/synth/synth.v                 e6c1364f
eco1/final.def                     e06e009b
eco1/final.v                       40d33504
eco1/views/pce_top_slow.lib        f97e6424
eco1/views/pce_top_fast.lib        27e37b72
=================================  ========

Release 1.0's netlists and DEF files are those of run R20, which were built on another machine. The
ECO's parasitics (``eco1/final.spef``) differ only in their ``*DATE`` line.

Second run, commit e64f3b9
==========================

Commit 856b45a, after fb6b63f, put the bench's runs against the wrong copies of ECO 1 (``make
eco1-bench-selftest``) into CI and ``make signoff``. The commits after it change only documents and
run records. A fresh clone of e64f3b9, which holds all of them, ran ``make signoff`` again the same
way: exit 0 after 55 min 11 s, SIGNOFF PASS on the bank, release 1.0's top and the top after ECO 1
with the same figures as above, every script passing, the five wrong copies each failing their bench
run, and the same netlists and DEF files (top after ECO 1: ``e06e009b``). A CI run of e64f3b9, also
from a fresh clone with an empty home folder, shared the machine with it and passed 36 of 36 steps in
29 min 25 s.

Not run here
============

- Crosstalk, a typical-corner flat run and capture patterns.
