include = ["signoff/pce_top_1500.limits.toml", "signoff/pce_top.power_sources.toml"]
design = "designs/pce_top_1500.json"
patience = 4

# The top of the 1,500 MHz grade, synthesized from release 1.3's RTL at 666 ps on the grade's bank, with its spare
# clusters placed before the clock tree.
[vars]
grade = "build/pce_1500"

[files]
synth = "$grade/synth/pce_top/synth.v"
def = "$grade/flow/pce_top/final.def"
gds = "$grade/flow/pce_top/final.gds"

# The grade takes the place of the top after ECO 2 on the logic die, so it keeps that top's ports, pin shapes,
# layers and places, pin order and outline. The supply feed points are the same file.
[frozen]
start = "build/eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1,500 MHz top is a new layout that must drop into the place of the top after ECO 2, with the same outline and pins"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "pce_bank"
lef = "$grade/views/pce_bank/pce_bank.lef"
gds = "$grade/flow/pce_bank/final.gds"
lib = { slow = "$grade/views/pce_bank/pce_bank_slow.lib", fast = "$grade/views/pce_bank/pce_bank_fast.lib", typical = "$grade/views/pce_bank/pce_bank_typical.lib" }
report = "build/signoff/pce_bank_1500/report.json"

[[mode]]
name = "func"
sdc = ["constraints/pce_top_1500_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_top_1500_shift.sdc"]

# SHIFT MODE AND SCAN PORTS
# As for release 1.3's top.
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
reason = "the top's flops join the bank chains after global placement"
