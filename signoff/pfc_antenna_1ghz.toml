include = "signoff/pfc_antenna_1ghz.limits.toml"
design = "designs/pfc_antenna_1ghz.json"

[files]
synth = "build/pfc_antenna_1ghz/synth.v"
def = "build/pfc_antenna_1ghz/final.def"
gds = "build/pfc_antenna_1ghz/final.gds"

# PORT BUDGETS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fft_*"]
input_ns = [0.0, 0.67]

[[timing.port]]
name = ["core_rst_n", "cfg_enable"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["prod_*", "noise_*"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/pfc_antenna_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfc_antenna_1ghz_shift.sdc"]

# POWER
# Each estimate bank counts 3.0 mW on top of the workload's power. The partition is fed at its M6
# supply pins, which is the default.
[power]
macro_mw.fakeram_256x64 = 3.0

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan cells after the floorplan and stitched by location after placement"
