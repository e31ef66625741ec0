======================================
R06: bank bench against its survivors
======================================

Commits 476b1d4 to d3d090a. The bank's whole sign-off run (R05) left one mutant alive in the control draw:

::

    survivor 94 (control): rtl/pce_bank.sv:361: result_read stuck at 1 in
    'result_select[s] && result_read', in the logic of g_triple[2].u_triple.write_load

It makes a pixel beat with no read command before it write its result back to the SRAM. The top never
sends such a beat, so only the bank's own bench can show it. The specification now says what the bank
does with an unpaired beat (it reports, and writes nothing back), with an unpaired read (it only loads its
read-data register), and which cap and threshold it uses from reset until the first frame start (511 and
8.0). The bank bench drives all three at its ports.

Each new check was seen to fail on a broken copy of the RTL, made in a build folder and never committed:

.. list-table::
   :header-rows: 1

   * - broken copy
     - bench before
     - bench after
   * - ``result_read`` forced to 1 in triple 2
     - passes
     - fails (random runs)
   * - write-back not gated by the beat
     - passes
     - fails (random runs)
   * - ``frame_cap`` reset value 510, 495, 255 or none
     - passes
     - fails (every run)
   * - ``frame_threshold`` reset 0x1001, 0x3000, 0x9000 or none
     - passes
     - fails (every run)

A sign-off run of design, bench and mutants on the bank then caught 30 of 30 mutants in the general draw
and 20 of 20 in the control draw. The bank bench does not count at a release; by the top-level bench
alone the figures are 93.3% and 95.0%, and mutant 94 is caught only by the bank bench. The estimate word
of an unpaired beat whose row-valid bit is set is not checked, because its state is whatever the triple
last loaded.
