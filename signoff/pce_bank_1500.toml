include = "signoff/pce_bank_1500.limits.toml"
design = "designs/pce_bank_1500.json"

# The bank of the 1,500 MHz grade, synthesized from release 1.3's RTL at 666 ps, with its spare clusters placed
# before the clock tree.
[files]
synth = "build/pce_1500/synth/pce_bank/synth.v"
def = "build/pce_1500/flow/pce_bank/final.def"
gds = "build/pce_1500/flow/pce_bank/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/pce_bank_1500_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_bank_1500_shift.sdc"]

# PORT BUDGETS
# As for release 1.3's bank, but for est_valid, whose split at 666 ps the plan derives from release 1.3's routed
# top: the top keeps 425 ps and the bank 216.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [-0.010, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "est_valid"
output_ns = [0.0, 0.425]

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
