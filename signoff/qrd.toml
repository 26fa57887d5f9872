include = ["signoff/qrd.limits.toml", "signoff/qrd.common.toml"]
design = "design.json"

[files]
synth = "build/qrd/1_synth.v"
def = "build/qrd/6_final.def"
gds = "build/qrd/6_final.gds"
