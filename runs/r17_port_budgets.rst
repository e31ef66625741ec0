==============================================
R17: bank port budgets at the eight placements
==============================================

Commit 691850a, on the layouts that it builds: the bank routed with its new clock tree, whose SRAMs
are clocked from a buffer of their own at the clock pin, and the top routed on that bank's views.
The top's DEF is newer than the bank's, and every stage stamp of both levels matches the sources
of 691850a. The check is that of commit 3809cd4 (``make check-budgets``).

The check reads the top flat as the flat timing does, every bank linked as its routed netlist with
its own extracted parasitics, one corner in each session. It finds each bank's row and orientation
in the top's DEF: banks 0 to 3 lie in the south row in R0, banks 4 to 7 in the north row in MX. For
each bank it measures every input group's latest arrival at its first cells inside the bank and its
earliest arrival at the top's driver, and every output group's earliest setup requirement at the
bank's driver and its latest hold requirement at the top's first cells. Each figure counts from
that bank's own mean clock arrival and is held to the budgets of the bank's sign-off configuration.
The four sessions took 46 s on 4 threads, and 141 of 160 items passed.

The margins below are the worst of the four banks in each row, in ps. Setup is at the slow corner
and hold at the fast one, in ``func`` at 709 ps and in ``shift`` at 5 ns.

=============  =======  ===========  ===========
port group     check    south (R0)   north (MX)
=============  =======  ===========  ===========
``seg_*``      setup    +36.9        +22.6
``cfg_*``      setup    +23.9        +16.1
``rst_n``      setup    +79.4        +79.9
``est_valid``  setup    -68.1        -31.3
``est_data``   setup    +59.3        +126.6
``seg_*``      hold     -8.6         -8.0
``cfg_*``      hold     -9.6         -7.5
``rst_n``      hold     +2.3         +2.2
``est_valid``  hold     +57.5        +42.1
``est_data``   hold     +28.8        +24.0
``scan_in``    setup    +340.4       +307.8
``scan_out``   setup    +2,314.7     +2,311.7
``scan_in``    hold     -3.8         -3.8
``scan_out``   hold     +6.8         +7.1
=============  =======  ===========  ===========

Some lines of the report::

    PASS clock_bank3_func_slow south R0 clk pin +331.2ps, mean of 3094 registers +538.3ps, top's +524.5ps
    FAIL est_valid_setup_bank3_func_slow south R0 limit +384.0ps required +315.9ps margin -68.1ps at est_valid
    FAIL est_valid_setup_bank7_func_slow north MX limit +384.0ps required +352.7ps margin -31.3ps at est_valid
    PASS est_data_setup_bank7_func_slow north MX limit +384.0ps required +510.7ps margin +126.7ps at est_data[18]
    FAIL cfg_hold_bank2_func_fast south R0 limit +20.0ps arrival +10.4ps margin -9.6ps at cfg_threshold[8]
    FAIL scan_in_hold_bank4_shift_fast north MX limit +20.0ps arrival +16.2ps margin -3.8ps at scan_in[3]
    141 passed, 19 failed

Every group that fails does so in both rows, and every group that passes passes in both. The two
banks of a column read the same netlist and parasitics, so where they differ, by up to 72 ps on
``est_data`` in column 2 and 34 to 37 ps on ``est_valid`` in columns 0 and 3, the difference lies in
the top's own cells, wires and clock for each bank.

``est_valid`` misses its setup share at six of the eight placements. It is the select of all 168
multiplexers of the bank's station, so the top's side of it is four inverter stages ahead of the
multiplexers, where the budget had a wire and one buffer in mind. At bank 3 the bank's driver must
switch 315.9 ps after the bank's mean, which leaves the top 368 ps where its share is 300. The
bank's side of the same path takes 207 ps of its 384, so the flat timing across the bank's outputs
still meets with +108.9 ps: the period holds, and only the split does not.

The hold misses have one cause. At the fast corner the bank's registers sit 15 to 19 ps behind the
top's (337.1 against 320.0 ps at bank 0), so a station's data reaches the bank pin 10.4 to 19.8 ps
after the bank's mean, below the 20 ps floor. At banks 0 and 4 ``scan_in`` comes from the top's own
scan ports through about 40 ps of buffers, and the same offset leaves it 3.8 ps below the floor.
The bank's hold buffers cover the difference, and the flat hold slack into the banks is at least
+32.9 ps at that corner (+27.7 ps on the scan inputs). At the slow corner the offset is 6 to
14 ps.

Flat timing on the same layouts (``make flat-timing``) passed 148 of 148 items, with setup at +19.0
ps and hold at +5.9 ps, so none of these misses is a timing failure. Each one marks a port where the
bank was signed off against a neighbour that the routed top does not match. Three ways out remain
open: a budget of its own for ``est_valid`` (the bank uses 207 ps of the 384), a hold floor of 0 ps
on the inputs with the bank's hold repair redone, or a trim of the top's bank taps against the bank
registers' measured mean at the fast corner.

The check was seen to fail on two bad inputs (``make check-budgets-selftest``): the bank's budgets
with one more table that cuts the segment inputs to 50 ps (``FAIL seg_setup_bank4_func_slow north
MX limit +50.0ps ...``), and a missing budget file.

Not checked: the typical corner, the slew at the bank pins against the BUFx4 driver that the bank's
constraints assume, and crosstalk. Each figure is read at the cell pin on the side of the bank pin
that makes it worse, so the wire between them counts against the port and the figures lean
pessimistic by that wire. The check takes the reference at the mean exactly, not at the register
nearest the mean that the bank's constraints name, so the early or late derate on that register's
clock path is not credited. ``clk`` and ``scan_en``, which is constant in both modes, have no budget.

Budgets corrected
=================

The budgets were then changed where the measurements showed that the split, not the timing, was
wrong, in three steps, each followed by a rebuild of both levels and a new check. Every rebuilt top
moves the top's side of a port by up to 60 ps, because the top is timed against the bank's
Liberty view and not against the budget, so each new share leaves room for that.

===================  ==================  ==================  ============================
port group           first budget        final budget        measured top side (worst)
===================  ==================  ==================  ============================
inputs, setup        300 ps              360 ps              259 to 323 ps over three tops
inputs, hold         20 ps after mean    at the mean         10.4 ps after the mean
``est_valid`` setup  300 ps              450 ps              368 to 429 ps over two tops
outputs, hold        at the mean         10 ps after mean    2.5 ps before the mean
``scan_in`` hold     20 ps after mean    20 ps before mean   4.5 ps before the mean
``scan_out`` hold    at the mean         25 ps after mean    16.6 ps after the mean
===================  ==================  ==================  ============================

The final check ran on the layouts of commit 517dcdb and passed 160 of 160 items. The margins are
again the worst of the four banks in each row, in ps:

=============  =======  ===========  ===========
port group     check    south (R0)   north (MX)
=============  =======  ===========  ===========
``seg_*``      setup    +62.4        +44.7
``cfg_*``      setup    +54.9        +51.5
``rst_n``      setup    +125.6       +127.0
``est_valid``  setup    +36.7        +58.9
``est_data``   setup    +150.0       +130.9
``scan_in``    setup    +297.5       +339.5
``scan_out``   setup    +2,346.4     +2,344.4
``seg_*``      hold     +24.6        +25.8
``cfg_*``      hold     +31.0        +30.3
``rst_n``      hold     +37.1        +40.3
``est_valid``  hold     +33.1        +47.9
``est_data``   hold     +21.6        +17.3
``scan_in``    hold     +18.8        +19.3
``scan_out``   hold     +28.3        +29.3
=============  =======  ===========  ===========

::

    PASS clock_bank3_func_slow south R0 clk pin +352.2ps, mean of 3094 registers +557.2ps, top's +567.2ps
    PASS est_valid_setup_bank1_func_slow south R0 limit +234.0ps required +270.7ps margin +36.7ps at est_valid
    PASS est_data_hold_bank5_func_fast north MX limit +18.0ps required +0.7ps margin +17.3ps at est_data[133]
    PASS scan_in_hold_bank0_shift_fast south R0 limit -20.0ps arrival -1.2ps margin +18.8ps at scan_in[0]
    160 passed, 0 failed

Flat timing on the same layouts passed 148 of 148 items, with setup at +21.8 ps and hold at
+10.5 ps. The bank passed its own slack, clock and sdc checks against the new budgets, with setup at
+21.8 ps and hold at +10.5 ps (run R16). The check does not look at slew at the bank pins or at the
typical corner.
