========================
R09: CI on a fresh clone
========================

Commit 0730dfb, cloned into an empty folder with an empty home folder and only the machine's
environment, and run as CI runs it (``.ci/run``, which calls ``make ci``). It took 18 min 41 s of wall
time (80 min of processor time), and 22 of its 23 steps passed.

The failing step was the top's floorplan check::

    FAIL scan_chains chains=31,unchained_flops=98 ==32,all_flops_chained

The scan shift simulation of the same build passed all 32 chains, so the chains were whole. On this
clean build, timing repair had put a pair of CKINVDC clock inverters on bank 6's ``scan_in[0]``, and the
check followed chains only through cells named BUF, INV and HB. It now looks through clock inverters
too, and passes 32 chains on that build. The top's flow has since kept clock inverters out of its data
paths (R08).
