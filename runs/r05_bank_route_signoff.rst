=====================================
R05: bank routed and signed off
=====================================

The bank went from placement through scan stitching, clock tree, repair, routing and GDS, and then through
two whole sign-off runs. The first (commit 158508d) failed its gate-level simulation, and the second, at commit 2330c06
with the layout unchanged, gave SIGNOFF PASS.

Flow
====

A clean rebuild of the bank takes about 105 s at six threads and gives a byte-identical final DEF. Two
faults had to be fixed on the way:

- The first routed bank failed the routing check with six M4 spacing faults. The lowest pin of each upper
  SRAM sat 0.048 um above the SRAM below, and M4 needs 0.072 um next to wide metal. The upper SRAM row
  now stands one cell row (0.27 um) higher.
- After that move one M2 edge in lane 3's multiplier overflowed in global routing. The placement
  density went from 0.60 to 0.55, which cleared it.

Hold repair added 3,229 buffers (13% of the cells): 2,177 on the SRAM write data, 882 on scan links and
126 on register inputs. The SRAM address path, which missed by about 115 ps in a plain netlist report,
has +117 ps after routing, so no RTL change was needed.

First sign-off run
==================

All groups passed except ``gatesim`` (0 of 24) and ``record`` (no row yet)::

    FAIL  gatesim      0 of 24 items passed, 514 s
            fail synth/test=workload: fails from seed1, ones: %Error: pce_station.sv:120:
            Assertion failed in pce_tb.dut.g_station[0].u_station.chain_slot_free

The assertions of the stations, the response line, the bank and the triples were enabled as soon as
their (pipelined) reset read 1. From a random start the pipelined resets are random for their first
cycles, so the assertions judged random state at the first edge. They now start after seven reset cycles
in a row (``pce_check_enable``), which only the synchronizer can produce. The synthesized netlists did not
change. A Verilator build of the bench with random start states failed at the first edge before the fix,
and passed every run from three random starts and from all ones after it.

Second sign-off run
===================

::

    PASS  slack        36 of 36 items passed, 82 s
    PASS  routing      6 of 6 items passed, 120 s
    PASS  drc          3 of 3 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 512 s
    PASS  ir           2 of 2 items passed, 524 s
    PASS  gatesim      24 of 24 items passed, 536 s
    SIGNOFF PASS pce_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================  ========================  ======================
figure              value                     limit
==================  ========================  ======================
setup slack, SS     +22.4 ps                  0
hold slack, FF      +10.0 ps                  0
clock skew          19.5 ps                   n/a
port register skew  7.1 ps                    35 ps (sign-off 30 ps)
clock slew, TT      31.5 ps                   60 ps
utilization         61.38%                    62%
static IR drop      0.32% (2.2 mV)            0.8%
power, workload     59.0 mW                   n/a (48.6 mW in SRAMs)
router violations   0                         0
DRC violations      0                         0 beyond a stock block
die                 140.454 x 140.670 um      n/a
cells placed        25,248                    n/a
mutants caught      100% and 95%              85% and 70%
coverage            100% lines and branches   90%
==================  ========================  ======================

The SRAM timing and power rest on the macro's typical-only view with a 10% derate and 2 mW added per
SRAM, so those figures are estimates. The DRC deck ran on 45 of the die's 225 windows. Mutant 94 (the
write-buffer load stuck on ``result_read``) survived in the control draw and needs a better test. The
rtl check rests on 20,000 random cycles for 8 of its 10,319 compare points (each lane's restart register).
