include = ["signoff/pce_top_eco2.limits.toml", "signoff/pce_top.power_sources.toml"]
design = "designs/pce_top_eco2.json"
patience = 4

# ECO 2's synthesis, and the top after spares with ECO 2 made in metal alone. The bank after spares stays the
# macro. A trial of the stage writes its layout elsewhere and is judged with -D eco2=FOLDER.
[vars]
eco2 = "build/eco2"
spares = "build/spares"

[files]
synth = "build/eco2/synth/synth.v"
def = "$eco2/final.def"
gds = "$eco2/final.gds"

# ECO 2 starts from the final DEF of the top after spares. Every cell, fill included, keeps its master and place,
# and the layers that the change leaves alone keep their shapes.
[frozen]
start = "build/spares/pce_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8", "V9"]
reason = "ECO 2 re-wires spare cells of the top and changes metal and vias alone"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "pce_bank"
lef = "$spares/pce_bank/views/pce_bank.lef"
gds = "$spares/pce_bank/final.gds"
lib = { slow = "$spares/pce_bank/views/pce_bank_slow.lib", fast = "$spares/pce_bank/views/pce_bank_fast.lib", typical = "$spares/pce_bank/views/pce_bank_typical.lib" }
report = "build/signoff/pce_bank_spares/report.json"

[[mode]]
name = "func"
sdc = ["constraints/pce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_top_shift.sdc"]

# SHIFT MODE AND SCAN PORTS
# As for the top after spares.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "ts_south*"
modes = ["shift"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "est_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ts_north*"
modes = ["shift"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 1.500]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 1.500]

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_bank[*].u_bank.scan_in"]
modes = ["func"]
reason = "scan data moves only in shift mode; in functional mode scan_en is held low and no scan input is sampled"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset enters through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset synchronizer is not scanned and stays on rst_n in shift mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops join the bank chains after global placement, the flops of ECO 1 join them in ECO 1, and the flag flop of ECO 2 joins one in ECO 2"

# SIZE OF THE CHANGE
# A trial of the stage on a scratch copy (ECO2_OUT=build/trial/eco2g) routed 30 nets again, as [frozen] counts
# them, with no cell added, removed, moved or resized. The bound on rerouted nets is 10% above.
[[goal]]
figure = "nets_rerouted"
max = 33

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
