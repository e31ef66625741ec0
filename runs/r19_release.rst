====================
R19: release 1.0 run
====================

Each release run cloned the repository into an empty folder with an empty build folder, and ran
``make signoff``: both levels from RTL to GDS, the sign-off command with ``--release`` on the bank
and then on the top, the hand-off views, and the project's own scripts.

First run, commit 4d4da1c
=========================

The bank gave SIGNOFF PASS at the release bars, with ``record`` judged (16 of 16 figures within 2%
of ``runs/signoff.csv``) and its layout equal to the one recorded, byte for byte. The top failed one
check::

    FAIL  ir           1 of 2 items passed, 474 s
            fail drop/VDD: 2.2407 % (at most 2.2), 15.7 mV at load_slew4905 (312.12, 32.67)

The top of this run was not the top that had been recorded. Its synthesized netlist differed from
the one kept in the working folder (9,050 against 9,060 cells by sign-off's count, 9,058 against
9,068 by the synthesis tool's own), so the layout differed from the floorplan on, and the drop, which
the recorded top had read at 2.11%, came out at 2.24%. Synthesis of the bank gave the same netlist
both times. The kept top was the stale one. It had been synthesized against an older slow timing
view of the bank, which synthesis reads, while the stamp of the top's synthesis named only the bank's
LEF. A bank change that moves the timing view and leaves the LEF, as the SRAM clock change of run R16
did, then left the kept top as it was (run R20).

The drop rose along the M1 rail of a row in the central channel, from 3.6 mV at x = 305 um to
15.7 mV at the row's end at x = 312.4 um, under the slew buffers of the timestamp wires. The rows
of that channel run from 304.9 to 312.4 um and met the regular M7 straps at 305.64 (VDD) and 311.04 um
(VSS), so each rail carried its current up to 7 um to one strap of its net. A denser regular M7 grid
(7.2 um) made it worse, 2.43%, because its next VDD strap fell 0.2 um past the row's end. The power
grid script now adds a VDD strap near the east end and a VSS strap near the west end of those rows,
found by query and clear of the regular straps (commit e1181e6). The rebuilt top read 1.11% on VDD
and 1.32% on VSS.

Its whole sign-off run then failed ``electrical`` on two slew pins, 325.3 and 320.5 ps against
320 ps, on long timestamp wires in the same channel, which the repair had passed by its own
extraction. The top's repair now keeps slew 10% inside the limit (commit 944f36e), and the record of
the top was renewed from that whole run (commit 838dfe4).

Release run, commits 838dfe4 and 9f9bed3
=========================================

``make signoff`` on a fresh clone of 838dfe4 took 30 min 32 s of wall time to the end of the top's
sign-off. The bank gave SIGNOFF PASS at the release bars again, with ``record`` judged. The top
passed every check but ``record``::

    FAIL  record       16 of 17 items passed, 0 s
            fail hold_slack_ns: 0.019569, recorded as 0.000965 (within 0.0142)
    SIGNOFF FAIL pce_top (not signed off): 28 passed; failed: record

Its synthesized netlist was the fresh one of the first run again (9,050 cells by sign-off's count),
and its hold came out at +19.6 ps against the +1.0 ps recorded from the stale top of the working
folder. Its own slack run (``--record --only slack``) renewed the top's two slack figures (commit
b1cb33e). The project's scripts then passed every item but the flat timing, which read ts_south[101]
into timestamp station 1 at -0.1 ps of setup at the slow corner, 20 ps worse than the top alone. The
top's repair after routing now aims at 30 ps of setup on those chains in place of 20 (commit 9f9bed3).
make redid that stage alone on the same build, and its release run and every script were repeated:

::

    SIGNOFF PASS pce_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone that has no locked folder beside it. The top's run took 26 min
on the shared machine. The project's scripts passed every item: the floorplan, SLVT and feed-point
checks, the scan shift through every chain, unknown outputs after reset, the netlist latency (15
cycles for every bank), flat timing (148 of 148, setup +2.1 ps at SS, hold +6.3 ps at FF), the bank
port budgets (160 of 160), the hand-off views, and the plain hand-off SDC against sign-off (32 of 32,
within 2.0 ps), each with its bad inputs.

==========================  ===============  ===============
figure                      pce_bank         pce_top
==========================  ===============  ===============
setup slack, SS             +26.6 ps         +22.8 ps
hold slack, FF              +10.7 ps         +17.1 ps
shift setup, SS             +2,216.5 ps      +130.6 ps
port register skew          4.6 ps           8.5 ps
static IR drop, VDD / VSS   0.61% / 0.41%    1.13% / 1.23%
power, workload             59.1 mW          495.6 mW
synth_cells (sign-off)      21,033           9,050
cells, placed               23,539           17,576
SLVT share                  16.05%           6.16%
utilization                 60.50%           n/a
die                         140.454 x        617.382 x
                            140.670 um       329.940 um
==========================  ===============  ===============

Not run here: CI from this clone (it ran on commit b8ae400 from a fresh clone, 26 of 26 steps in
24 min), crosstalk, a typical-corner flat run and capture patterns.
