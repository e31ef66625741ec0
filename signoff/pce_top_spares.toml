include = ["signoff/pce_top_spares.limits.toml", "signoff/pce_top.power_sources.toml"]
design = "designs/pce_top_eco1.json"
patience = 4

# The top after ECO 1 with its spare cells, built on the bank with its spare cells. A trial of the stage writes
# its layout elsewhere and is judged with -D spares=FOLDER.
[vars]
spares = "build/spares"

[files]
synth = "build/eco1/synth/synth.v"
def = "$spares/pce_top/final.def"
gds = "$spares/pce_top/final.gds"

# The spares start from the final DEF of the top after ECO 1. Fill is placed again after the route and is not
# counted.
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells and their ties are new cells that drive nothing, and the spare flops are new sinks on existing clock leaves"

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
# As for the top after ECO 1.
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
reason = "the top's flops join the bank chains after global placement, and the flops of ECO 1 join them in the ECO"

# SIZE OF THE CHANGE
# A trial of the stage on a scratch copy (SPARES_OUT=build/trial/spares) gave 480 cells added and 183 nets routed
# again, as [frozen] counts them. Each bound is 10% above. No start cell may be removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 528

[[goal]]
figure = "nets_rerouted"
max = 201

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
