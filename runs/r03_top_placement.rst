==========================
R03: first top placement
==========================

Commit ecae266, top flow through detailed placement with the bank's placed views, three threads, ideal
clocks. It decided the die, the spine height and how the stations are held.

Floorplan
=========

- Die 617.382 x 329.940 um with the bank abstract of 140.454 x 140.670 um (aspect 1.87).
- Banks on a column pitch of 152.064 um (the bank plus a 12 um channel, snapped down to the 0.432 um grid
  so the bank pins fall on the top's M5 tracks). Channels are 11.61 um.
- The spine is 28.08 um (104 rows). It is sized for 351 east-west wires per column boundary at half of the
  25.17 usable tracks per um. The first placement used 320 wires and a 25.65 um spine, which the
  project's floorplan check failed against the specification's figure.
- Each timestamp station and each column station is held by an exclusive fence. A region over a whole
  column pushed all other top logic out of that stretch of the spine, so the fences were narrowed to 6.4
  to 8.9 um around each column's middle.

Timing and congestion
=====================

=====================================  ============
figure                                 value
=====================================  ============
setup WNS, SS, placement estimate      +63.8 ps
setup WNS, SS, global-route wires      +63.1 ps
hold WNS, FF, before repair            -4.2 ps
global route                           10 edges over by one track, all with free tracks
=====================================  ============

A first try with the scan swap after the fences dropped the rebuilt flops from their fence groups.
Station 1's flops drifted to the spine and the ``ts_south`` paths failed by 83 ps. The swap now runs
before the fences are made.
