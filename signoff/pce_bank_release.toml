include = "signoff/pce_bank.limits.toml"
design = "designs/pce_bank_release.json"

# The bank of release 1.5, synthesized from the mended RTL at 709 ps, with its spare clusters placed before the
# clock tree.
[files]
synth = "build/release/synth/pce_bank/synth.v"
def = "build/release/flow/pce_bank/final.def"
gds = "build/release/flow/pce_bank/final.gds"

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
# Both sides of every bank port are registered, so the top's station and the bank's port register share the
# period as the plan derives it.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [-0.010, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# est_valid selects every multiplexer of its station in the top.
[[timing.port]]
name = "est_valid"
output_ns = [0.0, 0.450]

# Scan data crosses the top from its own ports to the farthest bank in shift mode.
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

# The bank's own bench drives its ports directly, where its reset and its latched configuration show.
[[extra_bench]]
top = "bank_tb"
files = ["tests/bank_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=long"]
