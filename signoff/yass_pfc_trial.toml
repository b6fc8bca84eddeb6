include = ["signoff/yass_pfc.limits.toml", "signoff/yass_pfc_setup.toml"]
design = "build/trial/yass_pfc.json"

# METAL-ONLY TRIAL
# The two-lane top with the survivor memories' reads held off in a traceback's last step, mapped onto
# spares of the base. The equivalence checks take the patched RTL and its synthesis.
[files]
synth = "build/trial/synth.v"
def = "build/trial/patched.def"
gds = "build/trial/patched.gds"

[frozen]
start = "build/yass_pfc/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only fix on the spares of the base: cells, fill and taps, the ports and the outline stay, and the changed nets are routed on M2 to M7 only"
