include = "signoff/pce_bank_spares.limits.toml"
design = "designs/pce_bank.json"

# The routed bank of release 1.0 with its spare cells. A trial of the stage writes its layout elsewhere and is
# judged with -D spares=FOLDER.
[vars]
spares = "build/spares"

[files]
synth = "build/synth/pce_bank/synth.v"
def = "$spares/pce_bank/final.def"
gds = "$spares/pce_bank/final.gds"

# The spares start from the final DEF of release 1.0's bank. Fill is placed again after the route and is not
# counted.
[frozen]
start = "build/flow/pce_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells and their ties are new cells that drive nothing, and the spare flops are new sinks on existing clock leaves"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/pce_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_bank_shift.sdc"]

# PORT BUDGETS
# As for the bank of release 1.0.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [-0.010, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "est_valid"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.020, 2.500]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.025, 2.500]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[extra_bench]]
top = "bank_tb"
files = ["tests/bank_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=long"]

# SIZE OF THE CHANGE
# A trial of the stage on a scratch copy (SPARES_OUT=build/trial/spares) gave 480 cells added and 178 nets routed
# again, as [frozen] counts them. Each bound is 10% above. No start cell may be removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 528

[[goal]]
figure = "nets_rerouted"
max = 196

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
