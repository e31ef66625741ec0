============================
R07: first routed top level
============================

Commits 04ae07c to 4bafd93, with the bank's routed views of 07:11. The top went through scan, its own
clock trunk, repair, routing and the GDS merge, and a partial sign-off run (placement, electrical, slack,
routing and clocks) passed. It decided the clock structure, and it showed the margins that the next run
had to win back.

Scan and clock
==============

Every top flop is swapped for its scan twin before the station fences are made, and stitched after global
placement behind the bank chains: 8 chains take 100 top flops and 24 take 98, so a whole chain is 868 to
872 flops. The clock runs through four trunk buffers to the die centre and an H-tree to a tap at each
bank column, with a fifth tap at the centre for the timestamp stations. The tree builder read the bank's
insertion delay from its Liberty (186.6 to 224.8 ps at SS), and delay buffers at each tap's input
balanced the taps.

Results
=======

===================================  ==============  ===============
figure                               value           bar
===================================  ==============  ===============
setup slack, SS                      +5.3 ps         0
hold slack, FF                       +5.0 ps         0
port register skew, SS               29.3 ps         35.45 ps
clock skew                           37.5 ps         n/a
``rst_n`` recovery (max delay), SS   +21.1 ps        0
router violations                    0               0
buffers added at global route        4,432           n/a
===================================  ==============  ===============

The margins were thin for four reasons: the taps were balanced on placement estimates and the centre tap
came out 22 ps late after routing; the ``ts_south`` window at station 1 had 5 ps on each side; the reset
synchronizer was placed 388 um from the ``rst_n`` pin, behind about 300 ps of buffers; and the repair at
global route added 4,432 buffers on nets over the banks for crosstalk, which no limit asks for. The flat
check across both levels then failed hold at FF by 2.9 ps on ``ts_south[18]`` into station 1, because the
flat mean clock arrival, which also averages the bank registers, is 6.8 ps earlier at FF than the top's
own. The station fences were also dropped from the final database, because the detailed placement check
crashed on a fence above a gap in the rows.
