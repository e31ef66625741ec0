=====================================
R01: first synthesis and lane count
=====================================

Commit ec3bb2e. Both levels were synthesized at full size from the committed RTL, at the slow corner
with LVT, RVT and SLVT cells, registers kept and the clock at 709 ps.

Counts
======

============================  ==========  ===========  ==========  ===================
design                        cells       registers    area (um2)  specification
============================  ==========  ===========  ==========  ===================
pce_bank, LANES = 8           21,046      3,082        10,889.5    36,000 (estimate)
pce_bank, LANES = 4 (trial)   12,594      n/a          9,773.9     n/a
pce_top, bank as a box        8,997       3,154        n/a         20,000 (estimate)
============================  ==========  ===========  ==========  ===================

The bank counts include its 12 SRAMs (8,255.7 um2 by their Liberty). The LANES = 4 figure comes from a
trial synthesis of the same RTL with the package constant changed in a build copy. By Vt the eight-lane
bank holds 10,685 RVT, 6,064 LVT and 4,285 SLVT cells (20% SLVT before placement).

Decision
========

We set LANES = 8. It is the size nearest to the estimate of 36,000 cells per bank (15,000 below it,
against 23,400 below it at four lanes), and it is the only size that meets the throughput target:

- At eight lanes a frame takes 1,024 cycles and the latency is 15 cycles (bench run ``workload``).
- At four lanes every lane takes two pixels on alternate cycles, so the input must leave every other
  cycle empty. A frame then takes 2,048 cycles, twice the specification's 1,024, and the bank latency
  grows to 6, which puts the top at exactly 16 cycles.

Both levels stay well below the estimates. Most of a lane is its three 512-entry log tables (about 440
cells each, 65% of a lane), and no cheaper structure gives exactly the same tables. The top is mostly
registers: 768 of them are the three timestamp stations and 256 the row-valid map. Nothing was added to
reach the estimates. The locked planned sizes (72,000 for the bank, 40,000 for the top) are twice the
specification's estimates, so the project's own size check holds the synthesized counts to 1.5 times the
specification's figures instead (row ``cells_estimate`` in signoff/pending).
