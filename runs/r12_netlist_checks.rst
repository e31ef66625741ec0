===========================================
R12: netlist simulations and flat timing
===========================================

Commit 0730dfb, on the final netlists and routed layouts of both levels as CI builds them on a fresh
clone (R09). These are the project's own checks of what the sign-off command does not measure.

Scan shift
==========

Every chain was loaded and unloaded at 5 ns with ``scan_en`` high, on the final netlists with the
cells modelled from the kit's Liberty and the project's SRAM model (``make sim-scan-bank sim-scan-top``).

===========  ========  =============================  ====================================
level        chains    flops per chain                 result
===========  ========  =============================  ====================================
pce_bank     4         772, 770, 770, 770              every flop chained, none inverted
pce_top      32        868 to 872 (bank chain plus     27,808 flops chained, none inverted
                       98 or 100 top flops)
===========  ========  =============================  ====================================

During the shift every SRAM was clocked through its gate's test enable and none was enabled (12 of 12
in the bank, 96 of 96 at the top). Capture and test patterns are not simulated.

Unknown outputs after reset
===========================

A four-state simulation from an unknown start, with every input unknown during reset, checked that no
control output is unknown in any cycle after reset ends (``make sim-xcheck``). It ran on the RTL and on
the final netlists, with the same figures:

======================  =========================
output                  cycles known after reset
======================  =========================
bank ``est_valid``      422 of 422 (48 words)
top ``est_valid``       2,445 of 2,445
top ``est_sof``         2,445 of 2,445
top ``est_rsp``         2,445 of 2,445
======================  =========================

Latency in the netlist bench
============================

The bench's workload run on the final top netlist with every bank as its final netlist passed, and each
bank, 0 to 7, measured 15 cycles from the west pins to the east pins (limit 16).

Flat timing
===========

Both levels linked flat, each bank read as its routed netlist with its own extracted parasitics, one
corner per session, with the committed constraints (``make flat-timing``): 148 items passed, 0 failed.

=============  ==========  ==========  ==========
mode           setup, SS   hold, SS    hold, FF
=============  ==========  ==========  ==========
func           +21.7 ps    +24.0 ps    +10.0 ps
shift          +123.8 ps   +24.0 ps    +10.0 ps
=============  ==========  ==========  ==========

The worst hold at FF lies inside a bank, on its own path (+10.0 ps, as at the bank's level in R05). Paths
that cross a bank's edge agree with the top timed on the bank's views to within 4.5 ps. Not checked: the
typical corner, slew and capacitance limits, and crosstalk.

Each of these checks was seen to fail on a bad input (``make sim-selftest flat-selftest``): a netlist
copy with one chain cut, an RTL copy with one register's reset removed, a bench log with a bank at 17
cycles, an SDC copy with a 600 ps clock, and a missing bank SPEF.
