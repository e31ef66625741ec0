=================================================
R15: CI and make signoff on a fresh clone
=================================================

Commit 3cee667, cloned into an empty folder and run with an empty home folder and only the machine's
environment.

CI
==

``.ci/run`` (``make ci``) passed all 24 steps in 26 min 28 s of wall time (82 min of processor time):
the bench and mutants at both levels, both flows from RTL to GDS, the early constraint runs on the
placed layouts, the layout and slack groups of sign-off, the floorplan, SLVT and cell-count checks and
their bad inputs, both equivalence proofs, the scan shift through every chain, the unknown-output check,
the netlist latency (15 cycles for every bank), flat timing (148 of 148 items, setup +8.9 ps at SS, hold
+10.0 ps at FF) and the SRAM model's direct test. The SLVT share is 13.35% in the bank (3,371 of 25,248
cells) and 4.60% at the top (820 of 17,812), and the synthesized counts are 21,046 and 9,063.

make signoff
============

``make signoff`` then ran the sign-off command on the bank and on the top, on the layouts that CI had
built from the clean clone, and the project's own scripts. The bank gave SIGNOFF PASS (28 checks,
``record`` included). The top passed 29 checks and failed ``record`` alone, because commit 3cee667 still
held the top's figures of R13 in runs/signoff.csv (setup -5.6 ps recorded, +19.1 ps measured); R14's
figures were committed after it. With the clone brought to commit 7b28334, whose layout inputs are the
same and whose runs/signoff.csv holds R14's figures, the top's whole run was repeated on the same
layouts:

::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 1360 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 22 min 48 s.

The project's own scripts (``make signoff-scripts``: floorplan, SLVT and cell-count checks, scan shift,
unknown outputs, netlist latency, flat timing and the self-test of each on its bad inputs) then passed
every item in 2 min 55 s.

At placement, before the repair that follows the clock tree, the top reads -141.6 ps on the timestamp
wire from station 1 to station 2 (150 um down the central channel, driven by a small inverter on
placement estimates). The repair after the tree closes it, and the routed top has +19.1 ps.
