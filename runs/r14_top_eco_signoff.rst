=========================================
R14: repair after routing, top signed off
=========================================

Commits 765294e and 3cee667. The top's flow gained a scripted stage after routing (``make eco-top``,
which ``make final-top`` builds): it reads the routed database with the parasitics extracted as sign-off
extracts them, and swaps the threshold voltage of hold buffers on the failing ``ts_south`` chains, one
buffer at a time, keeping the swap that gains the most setup at the slow corner as long as hold at the
fast corner keeps 10 ps. A driver over its slew limit takes its fastest flavour. Cell outlines and pins
do not change, so the routing and fill stay as they are.

A first target of 8 ps cleared the top's own sign-off (+7.2 ps on ``ts_south[33]``, 114 swaps), but the
flat timing of both levels still read -3.0 ps on the same path, because its mean clock arrival, which the
port delays count from, also takes in the bank registers and lies about 10 ps earlier. The target is now
20 ps, and the flat check passes with +8.9 ps.

Whole sign-off run at 3cee667, with the bank's whole run of 870859b (SIGNOFF PASS, the same RTL and
GDS)::

    PASS  slack        42 of 42 items passed, 61 s
    PASS  ir           2 of 2 items passed, 567 s
    PASS  mutants      2 of 2 items passed, 682 s
    PASS  drc          3 of 3 items passed, 1425 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==================  ==================
figure                             R13                 R14
=================================  ==================  ==================
setup slack, func, SS              -5.6 ps             +19.1 ps
setup slack, func, FF              +131.7 ps           +136.5 ps
hold slack, FF                     +19.4 ps            +18.7 ps
setup slack, shift, SS             +130.6 ps           +130.6 ps
worst slew against its limit       0.3226 / 0.32 ns    within limits
flat setup, SS                     -15.8 ps            +8.9 ps
static IR drop, worst net          1.76%               1.76% (12.3 mV)
port register skew                 8.0 ps              8.0 ps
clock latency, SS                  526 ps              526 ps
power                              494.4 mW            494.5 mW
placed cells                       17,812              17,812
DRC, router violations             0, 0                0, 0
=================================  ==================  ==================

The deck ran on 410 of the die's 2,046 windows, as in every top run. Mutants at the top caught 27 of 30
and 19 of 20. Survivors 21, 25 and 29 (a bank's reset value of its latched cap, and a bank's reset held
inactive) show only at a bank's own ports, where the bank's bench catches them in the bank's run (R06).
Survivor 97 (the shifter reloading ``pending_row`` on idle cycles) reloads the value the input register
already holds, so no test at the ports can show it, although the command could not prove that in its
time. CI on a fresh clone of 3cee667, with an empty home folder, passed
all 24 steps in 26 min 28 s.
