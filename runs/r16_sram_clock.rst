=======================================
R16: SRAM clocks ahead of the registers
=======================================

Commit 691850a changes the bank's clock tree after it is built. The layout measured here is that of
commit 0f85994, with the port budgets of run R17, and its sign-off figures are those of the bank's
whole sign-off run on it (SIGNOFF PASS, 28 checks passed, recorded in ``runs/signoff.csv``). The bank signed off at R05 placed 3,229 hold
buffers, 13% of its cells, and 2,203 of them reach the SRAM write data as the endpoint of least
hold slack, so about 17,600 across the block.

The path
========

The worst write-data path of the signed-off bank at the fast corner, with extracted wires::

    110.3 ^ g_triple[0].u_triple.g_part[0].buffer_part[106]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    149.2 ^ .../buffer_part[106]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    167.8 ^ hold2643/Y (BUFx4_ASAP7_75t_R)
    183.3 ^ hold2644/Y (BUFx4_ASAP7_75t_R)
    198.9 ^ hold2645/Y (BUFx4_ASAP7_75t_R)
    215.3 v g_triple[0].u_triple.g_sram[1].u_sram.u_macro/wd_in[42] (fakeram_256x64)
     80.6 ^ g_triple[0].u_triple.u_sram_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
    132.2 ^ g_triple[0].u_triple.g_sram[1].u_sram.u_macro/clk (fakeram_256x64)
     50.0   library hold time, 8.0 uncertainty, -4.8 pessimism removed

The write-data register launches at 110.3 ps, and its clock-to-output and inverter take 54 ps.
The SRAM clock arrives at 132.2 ps, 22 ps after the register's, and the SRAM's view asks 50 ps of
hold at every corner (it is typical only, with the 10% derate on top). Without the three buffers the
slack is -20 ps: 22 ps from the later SRAM clock and the rest from the macro's hold against a fast
register. The tree builder balances every sink at the slow corner, and the SRAM branch, with a long
wire to each SRAM, is slower than the register branches at the fast corner, where the gates speed up
and the wires don't. The cause is clock arrival, so the class is fixed there.

The fix
=======

After the tree is built, the bank's post-tree script takes the four SRAM clock gates off the tree
and drives them from a buffer of their own on the clock pin's net, beside the root buffer. Each gate
then drives the leaf buffer of each of its three SRAMs directly, the emptied buffers are removed,
and the gate is sized up to ICGx8DC and kept from repair, which had shrunk it to ICGx1. We tried two
steps first:

- Hanging each gate one level higher in the tree saved 1,000 hold buffers, but the builder's two
  buffer levels below the gate kept the SRAM clock only 2 ps ahead.
- Hanging the gates on the clock pin's net without a buffer removed the write-data class, but their
  long wires slowed the root buffer's input and put every register 25 to 30 ps later, which the
  top's timing views then carried (est_data clock-to-output 165 to 194 ps at the fast corner).

With the buffer, the bank's registers sit within 3 ps of where they were, and the worst write-data
path reads::

    119.9 ^ .../buffer_part[106]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    164.6 v _23167_/Y (INVx1_ASAP7_75t_R)
    183.9 v hold1988/Y (BUFx2_ASAP7_75t_R)
     78.9 ^ g_triple[0].u_triple.u_sram_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_R)
    104.5 ^ g_triple[0].u_triple.g_sram[1].u_sram.u_macro/clk (fakeram_256x64)
     21.8   slack (MET)

The SRAM clocks now arrive 180 to 198 ps (slow) and 78 to 90 ps (fast) after the clock pin, against
242 to 258 and 105 to 115 ps before, and the registers' mean is 205 and 112 ps. The path above needs
one hold buffer where it needed three, and 439 hold buffers serve the write data in place of 2,203. The read paths gain the same
time. The address and enable paths give it up and keep +82.8 ps of setup.

The early SRAM clocks broke one assumption at the top. The top took a bank's register insertion
delay as the middle of the earliest and latest clock tree paths in its Liberty view, and the
earliest path is now an SRAM's. That middle fell 15 ps (fast) and 29 ps (slow) short, the top
clocked the banks late, and flat timing failed with -9.1 ps of setup and -6.1 ps of hold. The bank's
view script now writes the registers' mean arrival beside each Liberty view, and the top's tree and
trim read it. Flat timing then passed.

Before and after
================

The hold buffers are counted in the routed bank by the endpoint of least hold slack that each
reaches. Setup, hold, power and drop are sign-off's: R05 and R14 before, and after, the whole runs
on the layouts of commit 0f85994, which gave SIGNOFF PASS at both levels. The top figures and the
flat timing also carry the new port budgets (run R17) and the top's hold repair of its ts_south
chains after routing.

==========================  ==================  ==================
figure                      before (R05)        after
==========================  ==================  ==================
hold buffers                3,229               1,564
  on SRAM write data        2,203               439
  on scan links             883                 868
  on register inputs        127                 256
bank cells, synthesized     21,034              21,033
bank cells, placed          25,248              23,539
setup slack, SS             +22.4 ps            +26.6 ps
hold slack, FF              +10.0 ps            +10.7 ps
power, workload             59.0 mW             59.1 mW
static IR drop              0.32%               0.61% (VDD)
top setup / hold            +19.1 / +18.7 ps    +18.7 / +18.8 ps
top IR drop                 1.76%               2.11%
flat setup / hold           +8.9 / n/a          +4.4 / +7.0 ps
==========================  ==================  ==================

The drop rose from 0.32% to 0.61% at the root buffer, beside which the SRAM clock buffer now sits,
against the bank's share of 0.8%. The register inputs gained hold buffers because the bank's inputs now take data from the mean clock
arrival on, where the budget first had 20 ps (run R17), and because buffers that the write data
shared with the read-capture path of the same register are gone. The scan links keep their 868:
each shift path is one register's clock-to-output against the next one's hold, at the 10 ps margin
that the flow keeps, and that class is not a clock-arrival problem. The repair after global routing
adds 653 of the 1,564 for 84 endpoints, each a few picoseconds short of that margin, which we left as
it is.

The top's drop rose from 1.76% to 2.11% of its 2.2% share, at the timestamp station south of the
spine. The top's flat setup margin fell to +4.4 ps on ts_south into station 1, where the repair after
routing traded setup for hold at the 20 ps target that the top alone reads.

Not done: the SRAM clock gates are not placed toward their SRAMs, so each gate drives three leaf
buffers up to 100 um apart and takes 36 ps at the fast corner. Moving it would gain a few more
picoseconds on the 439 remaining write-data paths.
