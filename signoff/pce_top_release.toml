include = ["signoff/pce_top.limits.toml", "signoff/pce_top.power_sources.toml"]
design = "designs/pce_top_release.json"
patience = 4

# The top of release 1.5, synthesized from the mended RTL at 709 ps on the release's bank, with its spare clusters
# placed before the clock tree.
[vars]
release = "build/release"

[files]
synth = "$release/synth/pce_top/synth.v"
def = "$release/flow/pce_top/final.def"
gds = "$release/flow/pce_top/final.gds"

# Release 1.5 takes the place of the top after ECO 2 on the logic die, so it keeps that top's ports, pin shapes,
# layers and places, pin order and outline. The start holds them alone: the die that the pins span, the core's
# rows and the pins of the committed table (make release-pins-def writes it). The supply feed points are the same
# file.
[frozen]
start = "$release/frozen/pce_top_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top of release 1.5 is a new layout that must drop into the place of the top after ECO 2, with the same outline and pins"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "pce_bank"
lef = "$release/views/pce_bank/pce_bank.lef"
gds = "$release/flow/pce_bank/final.gds"
lib = { slow = "$release/views/pce_bank/pce_bank_slow.lib", fast = "$release/views/pce_bank/pce_bank_fast.lib", typical = "$release/views/pce_bank/pce_bank_typical.lib" }
report = "build/signoff/pce_bank_release/report.json"

[[mode]]
name = "func"
sdc = ["constraints/pce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_top_shift.sdc"]

# SHIFT MODE AND SCAN PORTS
# The functional budgets hold in shift mode too. Scan data has a third of the shift period on each side.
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

# In functional mode scan_en holds every scan flop on its functional input, so the scan inputs are never
# sampled and their setup is not timed. They carry data only in shift mode, where they are timed.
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
