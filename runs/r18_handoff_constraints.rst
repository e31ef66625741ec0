======================================================
R18: plain hand-off constraints timed against sign-off
======================================================

Layouts of commit 517dcdb: the bank and the top as they were built from it, each with the sign-off
command's run of its slack and clock groups on that layout, and for the bank its electrical and sdc
groups too. All passed, the sdc check with the constraints that take the helper's path from
``constraints/signoff_helper.tcl``. Layouts, views,
synthesized netlists and both sign-off folders were copied into one folder, ``build/handoff_snapshot``,
as the top's run started, because the levels were being rebuilt meanwhile. Every input that the sign-off
reports name under ``build/`` matched its copy by checksum, and the constraints matched those of
517dcdb. The scripts are those of commit 524f4b2.

Cause and fix
=============

The working constraints take their port delays from the sign-off command's ``at_mean_arrival``, so a chip
flow without that command could not read them. ``scripts/handoff_sdc.tcl`` now reads each level's routed
DEF with its SPEF and the libraries of all three corners in one OpenROAD session, reads the working
constraints of a mode against the built tree, and writes them back with ``write_sdc``. Every port delay
then names the register nearest the mean clock arrival at all corners together as its
``-reference_pin``, and the file sources nothing. The drivers at the ports stay, as in the working
constraints.

``scripts/handoff_timing.tcl`` then reads each level's hand-off netlist in sta with sign-off's own
parasitics of one corner and the plain constraints alone, and ``scripts/handoff_compare.py`` holds its
worst setup and hold slack to the sign-off report's figures of the same mode and corner within 3 ps.

The first comparison left 2,672 endpoints of the bank unconstrained in ``shift``. The kit's clock gate
(ICGx1) passes its clock under the condition ``(ENA) + (!ENA * SE)``, which OpenSTA leaves false when
case analysis holds SE at 1, so every register behind a gate went unclocked, and the mean arrival in
``shift`` read 229.6 ps where sign-off read 233.2 ps on the same bank. Both scripts now read run-time
copies of the register libraries without that condition, which changes nothing where SE is 0.

How it was run
==============

::

    S=build/handoff_snapshot
    make BUILD=$S FLAT_DIR=$S/flat FLAT_BANK_DEF=$S/flow/pce_bank/final.def \
      FLAT_TOP_DEF=$S/flow/pce_top/final.def FLAT_BANK_LEF=$S/views/pce_bank/pce_bank.lef handoff-views
    make BUILD=$S handoff-timing
    make BUILD=$S FLAT_DIR=$S/flat handoff-selftest

On a build folder that holds one consistent set, ``make handoff-views handoff-timing handoff-selftest``
does the same. The plain constraints took 87 s (four sessions side by side), the 12 timing sessions
52 s on 4 threads, and the self-test 92 s.

Some report lines::

    handoff_sdc: wrote .../pce_bank/pce_bank_func.sdc, 741 lines, reference g_lane[3].u_lane.estimate_2[2]$_DFF_P_/CLK
      at SS 237.9 ps (register mean 237.9), TT 167.4 ps (register mean 167.2), FF 128.2 ps (register mean 128.3)
    handoff_sdc: wrote .../pce_top/pce_top_func.sdc, 2543 lines, reference g_station[2].u_station.chain_data[88]$_DFF_P_/CLK
      at SS 566.5 ps (register mean 567.2), TT 425.8 ps (register mean 425.9), FF 345.7 ps (register mean 345.0)
    PASS layout_pce_top .../pce_bank/pce_bank_slow.lib is the build/views/pce_bank/pce_bank_slow.lib that sign-off judged
    PASS hold_pce_top_func_SS plain SDC +37.7 ps, sign-off +39.7 ps, difference -2.0 ps (at most 3)
    CLOCK func_SS blocks 8, 333.4 to 345.8
    CLOCK func_FF blocks 8, 223.7 to 230.3
    32 passed, 0 failed

The register means equal the sign-off reports' clock arrival figures at every corner (bank 237.9, 167.2
and 128.3 ps, top 567.2, 425.9 and 345.0 ps). The ``CLOCK`` lines give the arrival at the eight bank
clock pins in the top's sessions, where each bank is its timing view.

Sign-off against the plain constraints
======================================

Worst slack in ps. Sign-off's setup figure includes the output, recovery and ``rst_n`` paths, as does
the plain run's, and every worst path ends at the same endpoint in both.

========  =====  ======  ===============  ============  ==============  ===========
level     mode   corner  setup, sign-off  setup, plain  hold, sign-off  hold, plain
========  =====  ======  ===============  ============  ==============  ===========
pce_bank  func   SS      +21.8            +21.8         +27.4           +27.4
pce_bank  func   TT      +146.5           +146.8        +15.8           +15.8
pce_bank  func   FF      +170.2           +169.2        +10.5           +10.5
pce_bank  shift  SS      +2,196.4         +2,197.6      +27.4           +27.4
pce_bank  shift  TT      +2,291.9         +2,291.7      +15.8           +15.8
pce_bank  shift  FF      +2,341.4         +2,342.3      +10.5           +10.5
pce_top   func   SS      +20.7            +20.1         +39.7           +37.7
pce_top   func   TT      +94.0            +93.8         +23.0           +22.6
pce_top   func   FF      +130.2           +129.1        +15.5           +15.9
pce_top   shift  SS      +97.5            +96.9         +39.7           +37.7
pce_top   shift  TT      +250.7           +250.5        +23.0           +22.6
pce_top   shift  FF      +336.9           +335.7        +15.5           +15.9
========  =====  ======  ===============  ============  ==============  ===========

The largest difference is 2.0 ps, on the top's hold into timestamp station 1 at SS. Sign-off times one
corner in each session and names the register nearest the mean of that corner, while a plain file names
one register for all three. The register is chosen by its arrival midway between early and late, but
hold counts from its early arrival and setup from its late one, and the spread between the two and the
clock path shared with the capturing register differ from register to register. The worst paths of the
top are all port paths (``ts_south`` into station 1), so they show the choice in full.

The self-test saw each bad input fail: a helper path that names no file (``SDC helper ... is missing``),
working constraints whose port delays count from the clock's edge at its port (``470 port delays ...
have no reference register``), a hand-off copy of another layout, and the bank's plain ``func``
constraints with the reference pins taken off, which read -149.9 ps of setup and -159.8 ps of hold at
SS against sign-off's +21.8 and +27.4 ps.

Pins as built
=============

Read from the hand-off DEF of the top: 103 pins on the west edge and 203 on the east, all on M4 at
y = 151.02 to 178.38 um, with ``clk`` at y = 164.70 um, and 256 pins on each of the south and north edges
on M5 at x = 209.052 to 408.252 um. The bank's 237 signal pins lie on its spine edge on M5.

Not checked
===========

- The layouts of 517dcdb had lost the outline frozen at RTL freeze, because the bank's core was then
  sized from each synthesis and the new port constraints changed the netlist: the bank was 140.400 x
  140.400 um (frozen 140.454 x 140.670) and the die 617.328 x 329.400 um (frozen 617.382 x 329.940).
  Commit 9c38dc2 freezes the core again. The sign-off runs here did not include the goals group, which
  holds the die area, and the pin spans above are those of the smaller die.
- The top's LEF and Liberty views in the snapshot were those of the R14 top, because ``make abstract-top``
  had not run on the rebuilt top, so this hand-off folder is a trial, not a release. ``make handoff``
  builds every view afresh.
- The hand-off Liberty views and LEF were not compared with the layouts, and the plain constraints were
  read by OpenSTA alone, not by another vendor's timer.
- The SPEF of the hand-off folder (``make flat-spef``, the kit's one set of extraction rules) was used only
  to write the plain constraints. The timing above read sign-off's own SPEF of each corner.
- ``make handoff`` from a clean checkout was not run, because it rebuilds both layouts.
