include = ["signoff/pce_top_eco1.limits.toml", "signoff/pce_top.power_sources.toml"]
design = "designs/pce_top_eco1.json"
patience = 4

# The patched RTL's synthesis, and the routed top of release 1.0 after ECO 1. A trial of the ECO writes its
# layout elsewhere and is judged with -D eco1=FOLDER.
[vars]
eco1 = "build/eco1"

[files]
synth = "build/eco1/synth/synth.v"
def = "$eco1/final.def"
gds = "$eco1/final.gds"

# ECO 1 starts from the final DEF of release 1.0. Fill is placed again after the route and is not counted.
[frozen]
start = "build/flow/pce_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # placement: the old cone of the read multiplexer into u_packet.rsp_stage_word[15:0], 35 gates and a repair
    # buffer, which drive nothing once the new cone is in
    "_14361_", "_14362_", "_14363_", "_14365_", "_14366_", "_14370_", "_14372_", "_14373_", "_14374_", "_14376_",
    "_14377_", "_14378_", "_14381_", "_14382_", "_14385_", "_14386_", "_14389_", "_14390_", "_14393_", "_14394_",
    "_14396_", "_14397_", "_14399_", "_14400_", "_14402_", "_14403_", "_14405_", "_14406_", "_14408_", "_14410_",
    "_14412_", "_14414_", "_14416_", "_14418_", "_14420_", "rebuffer4418",
    # clock_tree: the sixteen flops of DROPPED, new sinks on an existing leaf
    "u_packet.dropped*",
]
reason = "ECO 1 removes the old cone of the read multiplexer's low half and adds the flops of DROPPED to the clock tree"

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

# SIZE OF THE ECO
# A trial of the stage on the release 1.0 build gave 280 cells added, 36 removed and 520 nets routed again, as
# [frozen] counts them. Each bound is 10% above, for a start layout that a rebuild moves a little.
[[goal]]
figure = "cells_added"
max = 308

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 572
