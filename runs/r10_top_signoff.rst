=============================
R10: first whole top sign-off
=============================

Commit 1fbb11c, on the layout of R08 and the bank's passing run of R05. The run took 23 min (280 min of
processor time), most of it in DRC. Verdict::

    SIGNOFF FAIL pce_top (not signed off): 26 passed; failed: crossings, ir, drc;
    not applicable: frozen, antenna, rebuilt, faults, record

The checks that passed include slack (42 of 42: setup +23.0 ps at SS, hold +10.9 ps at FF), clocks,
electrical, gatesim (24 of 24), rtl, equiv, routing, lvs, mutants, coverage, levels and goals
(``bench_frame_cycles`` 1,024, ``bench_latency_cycles`` 15). The figures went to runs/signoff.csv.

Failures
========

::

    FAIL  crossings    3 of 4 items passed
            fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous)
            to g_bank[7].u_bank.scan_in[3] (clk)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.7614 % (at most 2.2), 26.3 mV at g_bank[7].u_bank (536.787, 249.345)
            fail drop/VSS: 3.8107 % (at most 2.2), 26.7 mV at g_bank[1].u_bank (232.659, 80.595)
    FAIL  drc          3 of 4 items passed
            fail rule/V6.S.1-2-3: 30736 of 'Min. spacing between V6 : 45nm' at (89.84, 164.97)

- Crossings: in functional mode the scan inputs have a false path on setup, so the command takes them as
  asynchronous, and at the top they enter the banks, whose insides it does not see. They carry data only
  in shift mode, where scan_en is high and they are timed. The configuration now lists them as a static
  crossing in functional mode, with that reason.
- IR drop: the top reads 3.8% against its share of 2.2%, with the worst points inside banks 7 and 1,
  with 493.7 mW in all (8 banks at about 59 mW, SRAMs at 2 mW each). The bumps were 54 um apart on each
  net with three feed points on one M9 strap each. The grid and the bump model are being reworked.
- DRC: every marker lies in the spine (y 160 to 175 um), where the top grid's via arrays join M7. The
  deck ran on 410 of the die's 2,046 windows, so the full count is higher. The grid's connections need a
  wider cut pitch.

The IR drop and DRC failures stand in signoff/pending.
