include = ["signoff/yass_pfc.limits.toml", "signoff/yass_pfc_setup.toml"]
design = "designs/yass_pfc.json"

# The partition of this grade, and the constraints of the two-lane top at its clock.
[vars]
partition = "pfc_antenna"
constraints = "yass_pfc"

# FUNCTIONAL SCAN OUTPUT BUDGET
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[files]
synth = "build/yass_pfc/synth.v"
def = "build/yass_pfc/final.def"
gds = "build/yass_pfc/final.gds"
