===========================
R02: first bank placement
===========================

Commit ec3bb2e, bank flow through detailed placement at 709 ps, four threads, before any timing repair
and with ideal clocks. It decided that the floorplan and the RTL could go on to the clock tree as they
were.

Floorplan
=========

The outline was sized from the synthesized cell area (2,858.5 um2 counted as scan flops) with a fifth
added for growth, plus the 12 SRAMs (8,426.9 um2), at 62%. The core is 138.294 x 138.510 um and the die
140.454 x 140.670 um. The SRAM pin channels are 12.658 um wide, and all 237 signal pins lie on the north
edge on M5. Utilization after placement was 59.7%.

Timing and congestion
=====================

=================================  ===========================
figure                             value
=================================  ===========================
setup WNS, SS                      -37.2 ps
setup TNS, SS                      -68.7 ps (7 endpoints)
hold WNS, FF                       -9.9 ps (SRAM ``wd_in``)
global route overflow (trial)      0 after the extra passes
=================================  ===========================

The worst path ran from the command row (``data_row[1]``) into the read-data registers of triple 1. The
read-data select fanned out 42 ways into the channels and ended in an AND2x2 and AO221x1 driving about
10 fF. The other six misses ran from ``row_valid`` into the lanes' first stage and were within 10 ps. A
trial repair after placement reached +17.7 ps of setup and closed hold with 776 buffers, so the misses
were left to the repair after the clock tree. The tightest global-route spot was the middle SRAM channel
where the two SRAM rows meet, at 103% of what detailed routing can fill.
