==============================
R13: second whole top sign-off
==============================

Commit 870859b, with the bank's whole run of the same commit (SIGNOFF PASS, 8 min 37 s) and the top
rebuilt from its committed scripts after two fixes to its power grid:

- IR drop (R10: 3.76% and 3.81%): the drop came mostly from the M8 straps carrying current sideways from
  each bump's M9 strap, and from each bank's current, which the analysis takes at the middle of the
  bank's M6 straps, running up to 6 um along them to the nearest M7 strap. M8 and M9 are now 2.0 um
  straps with one of each net every 6 um, each bump is modelled as a 16 um pad fed at five points along
  each of its three M9 straps, and a VDD and VSS M7 pair stands astride each bank's centre line. The bump
  pitch is unchanged (each net every 54 um).
- DRC (R10: 30,736 V6 spacing markers in the spine): the stacked via arrays from the rails up to M7 now
  take a 78 nm cut pitch, as the arrays into the banks already did.

Verdict::

    SIGNOFF FAIL pce_top (not signed off): 25 passed; failed: ir, drc, slack, electrical

The ir and drc failures are only their pending rows, which nothing fails under any more:

===============================  ==================  ==================
figure                           R10                 R13
===============================  ==================  ==================
static IR drop, worst net        3.81%               1.76% (12.3 mV)
V6 spacing markers               30,736              0
DRC violations judged            30,736              0
setup slack, func, SS            +23.0 ps            -5.6 ps
hold slack, FF                   +10.9 ps            +19.4 ps
slew, SS                         within limits       one pin 0.3226 ns, limit 0.32 ns
port register skew               12.8 ps             8.0 ps
power                            493.7 mW            494.4 mW
===============================  ==================  ==================

The rebuilt routing moved the ``ts_south`` paths into timestamp station 1, whose 390 ps input delay and
hold buffers leave them the smallest setup margin of the top: 23 of 6,769 endpoints miss, by 52.9 ps in
all, the worst ``ts_south[97]`` at -5.6 ps. One pin in the spine (``load_slew5045/A``) is 2.6 ps over its
slew limit. A fresh CI clone of the same commit gave the same slack to the picosecond, so the flow
repeats exactly. Both stand in signoff/pending while a post-route repair stage is written.
