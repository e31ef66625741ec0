# The 1,500 MHz grade of the top: the limits of pce_top with the functional clock at 666 ps
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "ts_south*"
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ts_north*"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_frame_cycles"
max = 1024

[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline fixed at RTL freeze: 617.382 x 329.940 um
[[goal]]
figure = "die_area_um2"
min = 203698
max = 203700
