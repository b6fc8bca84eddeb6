include = ["signoff/yass_pfc_1ghz.limits.toml", "signoff/yass_pfc_setup.toml"]
design = "designs/yass_pfc_1ghz.json"

# The partition of this grade, and the constraints of the two-lane top at its clock.
[vars]
partition = "pfc_antenna_1ghz"
constraints = "yass_pfc_1ghz"

# FUNCTIONAL SCAN OUTPUT BUDGET
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.51]

[files]
synth = "build/yass_pfc_1ghz/synth.v"
def = "build/yass_pfc_1ghz/final.def"
gds = "build/yass_pfc_1ghz/final.gds"
