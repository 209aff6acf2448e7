# Release 1.0: the routed database of the ECO stage
include = ["signoff/mdet_tile.limits.toml", "signoff/mdet_tile.shared.toml"]
design = "design.json"

[files]
synth = "build/mdet_tile/synth.v"
def = "build/mdet_tile/eco.def"
gds = "build/mdet_tile/eco.gds"
