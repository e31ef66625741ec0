include = ["signoff/pce_top_eco1.limits.toml", "signoff/pce_top.power_sources.toml"]
design = "designs/pce_top_eco1.json"
patience = 4

# The patched RTL's synthesis, and the routed top of release 1.0 after ECO 1.
[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "pce_bank"
lef = "build/views/pce_bank/pce_bank.lef"
gds = "build/flow/pce_bank/final.gds"
lib = { slow = "build/views/pce_bank/pce_bank_slow.lib", fast = "build/views/pce_bank/pce_bank_fast.lib", typical = "build/views/pce_bank/pce_bank_typical.lib" }
report = "build/signoff/pce_bank/report.json"

[[mode]]
name = "func"
sdc = ["constraints/pce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_top_shift.sdc"]

# SHIFT MODE AND SCAN PORTS
# As for the top of release 1.0.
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
