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

# METAL-ONLY CHANGE
# The release 1.4 base, rebuilt from its commit, with each lane's survivor memory read held off in a
# traceback's last step on spares. The equivalence checks take the new RTL and its synthesis.
[files]
synth = "build/yass_pfc/synth.v"
def = "build/yass_pfc/final.def"
gds = "build/yass_pfc/final.gds"

[frozen]
start = "build/base/8b8a447/build/yass_pfc/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V0", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only change on spares of the release 1.4 base: cells, fill, taps, ports and outline stay, and the new connections are routed on M2 to M4, so V0, M5 to M9 and V4 to V8 are those of the base; M1 is equal on the mask too, but its new vias' enclosures, which lie inside the cells' pin metal, count here as changes"
