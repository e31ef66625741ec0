=======================================
R04: bench, coverage and mutants on RTL
=======================================

Commit 158508d (bench and model from d3c2187 on). The top-level bench ran its twelve runs in the
sign-off command's Verilator build, and the command drew its mutants and measured coverage at the top.

Bench
=====

All twelve runs pass. The workload run prints ``FIGURE frame_cycles 1024`` and ``FIGURE latency_cycles
15``, and every bank, 0 to 7, measures 15 cycles from the west pins to the east pins. The runs take 11.5 s
together, 7.8 s of it in ``window``, which grows windows from reset to the 511 cap.

Coverage and mutants
====================

=======================================  ========================
figure                                   value
=======================================  ========================
lines covered                            100%
branches covered                         100%
mutants caught, general draw             27 of 30 (90%)
mutants caught, control draw             19 of 20 (95%)
=======================================  ========================

The survivors and what they need:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test at the top catches it
   * - 21, 25
     - bit 4 of the bank's reset value of ``frame_cap``
     - the cap is latched on every frame's first segment before it is used, and the top always sends that segment first
   * - 29
     - bank 6's registered reset stuck inactive
     - the top holds ``est_valid`` low until the banks have drained, and the row-valid map hides any write the bank makes in reset; it shows only from unknown start states
   * - 97
     - the shifter reloads ``pending_row`` on idle cycles
     - the input register holds the same row value on idle cycles, so the reload changes nothing

Survivor 106 (a bank that never latched its threshold) was caught after the ``llr`` run was changed so
that the threshold decides restarts in every bank. The bank's own unit bench (tests/bank_tb.sv) drives
the bank at its ports, where 21, 25 and 29 are visible, but the sign-off command does not run it yet.

An earlier four-state run of the bench in the simulator failed on the stations' assertions while their
pipelined reset was still unknown after power-up. The assertions now wait for a reset that is exactly 1,
and the runs pass in four states.
