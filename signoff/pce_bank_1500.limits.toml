# The 1,500 MHz grade of the bank: the limits of pce_bank with the functional clock at 666 ps
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Outline fixed at RTL freeze: 140.454 x 140.670 um
[[goal]]
figure = "die_area_um2"
min = 19757
max = 19758.5
