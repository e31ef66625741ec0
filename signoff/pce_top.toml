include = "signoff/pce_top.limits.toml"
design = "designs/pce_top.json"
patience = 4

[files]
synth = "build/synth/pce_top/synth.v"
def = "build/flow/pce_top/final.def"
gds = "build/flow/pce_top/final.gds"

# The bump array's feed points on M9, as the power grid script writes them.
[power]
sources.VDD = [["M9", 14.040, 24.570], ["M9", 14.040, 29.970], ["M9", 14.040, 35.370], ["M9", 14.040, 78.570], ["M9", 14.040, 83.970], ["M9", 14.040, 89.370], ["M9", 14.040, 132.570], ["M9", 14.040, 137.970], ["M9", 14.040, 143.370], ["M9", 14.040, 186.570], ["M9", 14.040, 191.970], ["M9", 14.040, 197.370], ["M9", 14.040, 240.570], ["M9", 14.040, 245.970], ["M9", 14.040, 251.370], ["M9", 14.040, 294.570], ["M9", 14.040, 299.970], ["M9", 14.040, 305.370], ["M9", 68.040, 24.570], ["M9", 68.040, 29.970], ["M9", 68.040, 35.370], ["M9", 68.040, 78.570], ["M9", 68.040, 83.970], ["M9", 68.040, 89.370], ["M9", 68.040, 132.570], ["M9", 68.040, 137.970], ["M9", 68.040, 143.370], ["M9", 68.040, 186.570], ["M9", 68.040, 191.970], ["M9", 68.040, 197.370], ["M9", 68.040, 240.570], ["M9", 68.040, 245.970], ["M9", 68.040, 251.370], ["M9", 68.040, 294.570], ["M9", 68.040, 299.970], ["M9", 68.040, 305.370], ["M9", 122.040, 24.570], ["M9", 122.040, 29.970], ["M9", 122.040, 35.370], ["M9", 122.040, 78.570], ["M9", 122.040, 83.970], ["M9", 122.040, 89.370], ["M9", 122.040, 132.570], ["M9", 122.040, 137.970], ["M9", 122.040, 143.370], ["M9", 122.040, 186.570], ["M9", 122.040, 191.970], ["M9", 122.040, 197.370], ["M9", 122.040, 240.570], ["M9", 122.040, 245.970], ["M9", 122.040, 251.370], ["M9", 122.040, 294.570], ["M9", 122.040, 299.970], ["M9", 122.040, 305.370], ["M9", 176.040, 24.570], ["M9", 176.040, 29.970], ["M9", 176.040, 35.370], ["M9", 176.040, 78.570], ["M9", 176.040, 83.970], ["M9", 176.040, 89.370], ["M9", 176.040, 132.570], ["M9", 176.040, 137.970], ["M9", 176.040, 143.370], ["M9", 176.040, 186.570], ["M9", 176.040, 191.970], ["M9", 176.040, 197.370], ["M9", 176.040, 240.570], ["M9", 176.040, 245.970], ["M9", 176.040, 251.370], ["M9", 176.040, 294.570], ["M9", 176.040, 299.970], ["M9", 176.040, 305.370], ["M9", 230.040, 24.570], ["M9", 230.040, 29.970], ["M9", 230.040, 35.370], ["M9", 230.040, 78.570], ["M9", 230.040, 83.970], ["M9", 230.040, 89.370], ["M9", 230.040, 132.570], ["M9", 230.040, 137.970], ["M9", 230.040, 143.370], ["M9", 230.040, 186.570], ["M9", 230.040, 191.970], ["M9", 230.040, 197.370], ["M9", 230.040, 240.570], ["M9", 230.040, 245.970], ["M9", 230.040, 251.370], ["M9", 230.040, 294.570], ["M9", 230.040, 299.970], ["M9", 230.040, 305.370], ["M9", 284.040, 24.570], ["M9", 284.040, 29.970], ["M9", 284.040, 35.370], ["M9", 284.040, 78.570], ["M9", 284.040, 83.970], ["M9", 284.040, 89.370], ["M9", 284.040, 132.570], ["M9", 284.040, 137.970], ["M9", 284.040, 143.370], ["M9", 284.040, 186.570], ["M9", 284.040, 191.970], ["M9", 284.040, 197.370], ["M9", 284.040, 240.570], ["M9", 284.040, 245.970], ["M9", 284.040, 251.370], ["M9", 284.040, 294.570], ["M9", 284.040, 299.970], ["M9", 284.040, 305.370], ["M9", 338.040, 24.570], ["M9", 338.040, 29.970], ["M9", 338.040, 35.370], ["M9", 338.040, 78.570], ["M9", 338.040, 83.970], ["M9", 338.040, 89.370], ["M9", 338.040, 132.570], ["M9", 338.040, 137.970], ["M9", 338.040, 143.370], ["M9", 338.040, 186.570], ["M9", 338.040, 191.970], ["M9", 338.040, 197.370], ["M9", 338.040, 240.570], ["M9", 338.040, 245.970], ["M9", 338.040, 251.370], ["M9", 338.040, 294.570], ["M9", 338.040, 299.970], ["M9", 338.040, 305.370], ["M9", 392.040, 24.570], ["M9", 392.040, 29.970], ["M9", 392.040, 35.370], ["M9", 392.040, 78.570], ["M9", 392.040, 83.970], ["M9", 392.040, 89.370], ["M9", 392.040, 132.570], ["M9", 392.040, 137.970], ["M9", 392.040, 143.370], ["M9", 392.040, 186.570], ["M9", 392.040, 191.970], ["M9", 392.040, 197.370], ["M9", 392.040, 240.570], ["M9", 392.040, 245.970], ["M9", 392.040, 251.370], ["M9", 392.040, 294.570], ["M9", 392.040, 299.970], ["M9", 392.040, 305.370], ["M9", 446.040, 24.570], ["M9", 446.040, 29.970], ["M9", 446.040, 35.370], ["M9", 446.040, 78.570], ["M9", 446.040, 83.970], ["M9", 446.040, 89.370], ["M9", 446.040, 132.570], ["M9", 446.040, 137.970], ["M9", 446.040, 143.370], ["M9", 446.040, 186.570], ["M9", 446.040, 191.970], ["M9", 446.040, 197.370], ["M9", 446.040, 240.570], ["M9", 446.040, 245.970], ["M9", 446.040, 251.370], ["M9", 446.040, 294.570], ["M9", 446.040, 299.970], ["M9", 446.040, 305.370], ["M9", 500.040, 24.570], ["M9", 500.040, 29.970], ["M9", 500.040, 35.370], ["M9", 500.040, 78.570], ["M9", 500.040, 83.970], ["M9", 500.040, 89.370], ["M9", 500.040, 132.570], ["M9", 500.040, 137.970], ["M9", 500.040, 143.370], ["M9", 500.040, 186.570], ["M9", 500.040, 191.970], ["M9", 500.040, 197.370], ["M9", 500.040, 240.570], ["M9", 500.040, 245.970], ["M9", 500.040, 251.370], ["M9", 500.040, 294.570], ["M9", 500.040, 299.970], ["M9", 500.040, 305.370], ["M9", 554.040, 24.570], ["M9", 554.040, 29.970], ["M9", 554.040, 35.370], ["M9", 554.040, 78.570], ["M9", 554.040, 83.970], ["M9", 554.040, 89.370], ["M9", 554.040, 132.570], ["M9", 554.040, 137.970], ["M9", 554.040, 143.370], ["M9", 554.040, 186.570], ["M9", 554.040, 191.970], ["M9", 554.040, 197.370], ["M9", 554.040, 240.570], ["M9", 554.040, 245.970], ["M9", 554.040, 251.370], ["M9", 554.040, 294.570], ["M9", 554.040, 299.970], ["M9", 554.040, 305.370], ["M9", 608.040, 24.570], ["M9", 608.040, 29.970], ["M9", 608.040, 35.370], ["M9", 608.040, 78.570], ["M9", 608.040, 83.970], ["M9", 608.040, 89.370], ["M9", 608.040, 132.570], ["M9", 608.040, 137.970], ["M9", 608.040, 143.370], ["M9", 608.040, 186.570], ["M9", 608.040, 191.970], ["M9", 608.040, 197.370], ["M9", 608.040, 240.570], ["M9", 608.040, 245.970], ["M9", 608.040, 251.370], ["M9", 608.040, 294.570], ["M9", 608.040, 299.970], ["M9", 608.040, 305.370]]
sources.VSS = [["M9", 41.040, 24.570], ["M9", 41.040, 29.970], ["M9", 41.040, 35.370], ["M9", 41.040, 78.570], ["M9", 41.040, 83.970], ["M9", 41.040, 89.370], ["M9", 41.040, 132.570], ["M9", 41.040, 137.970], ["M9", 41.040, 143.370], ["M9", 41.040, 186.570], ["M9", 41.040, 191.970], ["M9", 41.040, 197.370], ["M9", 41.040, 240.570], ["M9", 41.040, 245.970], ["M9", 41.040, 251.370], ["M9", 41.040, 294.570], ["M9", 41.040, 299.970], ["M9", 41.040, 305.370], ["M9", 95.040, 24.570], ["M9", 95.040, 29.970], ["M9", 95.040, 35.370], ["M9", 95.040, 78.570], ["M9", 95.040, 83.970], ["M9", 95.040, 89.370], ["M9", 95.040, 132.570], ["M9", 95.040, 137.970], ["M9", 95.040, 143.370], ["M9", 95.040, 186.570], ["M9", 95.040, 191.970], ["M9", 95.040, 197.370], ["M9", 95.040, 240.570], ["M9", 95.040, 245.970], ["M9", 95.040, 251.370], ["M9", 95.040, 294.570], ["M9", 95.040, 299.970], ["M9", 95.040, 305.370], ["M9", 149.040, 24.570], ["M9", 149.040, 29.970], ["M9", 149.040, 35.370], ["M9", 149.040, 78.570], ["M9", 149.040, 83.970], ["M9", 149.040, 89.370], ["M9", 149.040, 132.570], ["M9", 149.040, 137.970], ["M9", 149.040, 143.370], ["M9", 149.040, 186.570], ["M9", 149.040, 191.970], ["M9", 149.040, 197.370], ["M9", 149.040, 240.570], ["M9", 149.040, 245.970], ["M9", 149.040, 251.370], ["M9", 149.040, 294.570], ["M9", 149.040, 299.970], ["M9", 149.040, 305.370], ["M9", 203.040, 24.570], ["M9", 203.040, 29.970], ["M9", 203.040, 35.370], ["M9", 203.040, 78.570], ["M9", 203.040, 83.970], ["M9", 203.040, 89.370], ["M9", 203.040, 132.570], ["M9", 203.040, 137.970], ["M9", 203.040, 143.370], ["M9", 203.040, 186.570], ["M9", 203.040, 191.970], ["M9", 203.040, 197.370], ["M9", 203.040, 240.570], ["M9", 203.040, 245.970], ["M9", 203.040, 251.370], ["M9", 203.040, 294.570], ["M9", 203.040, 299.970], ["M9", 203.040, 305.370], ["M9", 257.040, 24.570], ["M9", 257.040, 29.970], ["M9", 257.040, 35.370], ["M9", 257.040, 78.570], ["M9", 257.040, 83.970], ["M9", 257.040, 89.370], ["M9", 257.040, 132.570], ["M9", 257.040, 137.970], ["M9", 257.040, 143.370], ["M9", 257.040, 186.570], ["M9", 257.040, 191.970], ["M9", 257.040, 197.370], ["M9", 257.040, 240.570], ["M9", 257.040, 245.970], ["M9", 257.040, 251.370], ["M9", 257.040, 294.570], ["M9", 257.040, 299.970], ["M9", 257.040, 305.370], ["M9", 311.040, 24.570], ["M9", 311.040, 29.970], ["M9", 311.040, 35.370], ["M9", 311.040, 78.570], ["M9", 311.040, 83.970], ["M9", 311.040, 89.370], ["M9", 311.040, 132.570], ["M9", 311.040, 137.970], ["M9", 311.040, 143.370], ["M9", 311.040, 186.570], ["M9", 311.040, 191.970], ["M9", 311.040, 197.370], ["M9", 311.040, 240.570], ["M9", 311.040, 245.970], ["M9", 311.040, 251.370], ["M9", 311.040, 294.570], ["M9", 311.040, 299.970], ["M9", 311.040, 305.370], ["M9", 365.040, 24.570], ["M9", 365.040, 29.970], ["M9", 365.040, 35.370], ["M9", 365.040, 78.570], ["M9", 365.040, 83.970], ["M9", 365.040, 89.370], ["M9", 365.040, 132.570], ["M9", 365.040, 137.970], ["M9", 365.040, 143.370], ["M9", 365.040, 186.570], ["M9", 365.040, 191.970], ["M9", 365.040, 197.370], ["M9", 365.040, 240.570], ["M9", 365.040, 245.970], ["M9", 365.040, 251.370], ["M9", 365.040, 294.570], ["M9", 365.040, 299.970], ["M9", 365.040, 305.370], ["M9", 419.040, 24.570], ["M9", 419.040, 29.970], ["M9", 419.040, 35.370], ["M9", 419.040, 78.570], ["M9", 419.040, 83.970], ["M9", 419.040, 89.370], ["M9", 419.040, 132.570], ["M9", 419.040, 137.970], ["M9", 419.040, 143.370], ["M9", 419.040, 186.570], ["M9", 419.040, 191.970], ["M9", 419.040, 197.370], ["M9", 419.040, 240.570], ["M9", 419.040, 245.970], ["M9", 419.040, 251.370], ["M9", 419.040, 294.570], ["M9", 419.040, 299.970], ["M9", 419.040, 305.370], ["M9", 473.040, 24.570], ["M9", 473.040, 29.970], ["M9", 473.040, 35.370], ["M9", 473.040, 78.570], ["M9", 473.040, 83.970], ["M9", 473.040, 89.370], ["M9", 473.040, 132.570], ["M9", 473.040, 137.970], ["M9", 473.040, 143.370], ["M9", 473.040, 186.570], ["M9", 473.040, 191.970], ["M9", 473.040, 197.370], ["M9", 473.040, 240.570], ["M9", 473.040, 245.970], ["M9", 473.040, 251.370], ["M9", 473.040, 294.570], ["M9", 473.040, 299.970], ["M9", 473.040, 305.370], ["M9", 527.040, 24.570], ["M9", 527.040, 29.970], ["M9", 527.040, 35.370], ["M9", 527.040, 78.570], ["M9", 527.040, 83.970], ["M9", 527.040, 89.370], ["M9", 527.040, 132.570], ["M9", 527.040, 137.970], ["M9", 527.040, 143.370], ["M9", 527.040, 186.570], ["M9", 527.040, 191.970], ["M9", 527.040, 197.370], ["M9", 527.040, 240.570], ["M9", 527.040, 245.970], ["M9", 527.040, 251.370], ["M9", 527.040, 294.570], ["M9", 527.040, 299.970], ["M9", 527.040, 305.370], ["M9", 581.040, 24.570], ["M9", 581.040, 29.970], ["M9", 581.040, 35.370], ["M9", 581.040, 78.570], ["M9", 581.040, 83.970], ["M9", 581.040, 89.370], ["M9", 581.040, 132.570], ["M9", 581.040, 137.970], ["M9", 581.040, 143.370], ["M9", 581.040, 186.570], ["M9", 581.040, 191.970], ["M9", 581.040, 197.370], ["M9", 581.040, 240.570], ["M9", 581.040, 245.970], ["M9", 581.040, 251.370], ["M9", 581.040, 294.570], ["M9", 581.040, 299.970], ["M9", 581.040, 305.370]]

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
