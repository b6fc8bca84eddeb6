include = ["signoff/yass_pfc.limits.toml", "signoff/yass_pfc_setup.toml"]
design = "designs/yass_pfc.json"

[files]
synth = "build/yass_pfc/synth.v"
def = "build/yass_pfc/final.def"
gds = "build/yass_pfc/final.gds"
