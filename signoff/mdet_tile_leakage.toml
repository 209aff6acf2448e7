# Release 1.1: the leakage ECO, threshold-voltage swaps on the routed database of release 1.0
# (flow/vt_swap.tcl). Same locked limits, modes, macros, power sources and crossings as release 1.0.
include = ["signoff/mdet_tile.limits.toml", "signoff/mdet_tile.shared.toml"]
design = "design.json"

[files]
synth = "build/mdet_tile/synth.v"
def = "build/mdet_tile/vt_swap.def"
gds = "build/mdet_tile/vt_swap.gds"

# Only masters change, between flavours of one footprint: every cell keeps its place, every wire and
# via stays. cells_resized is the number of swaps.
[frozen]
start = "build/mdet_tile/eco.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.1 changes only the threshold-voltage flavour of logic cells off the clock tree"

# the targets of release 1.1 (1.0: 3.87 mW of leakage, 62.2 mW in all, at SS on the workload)
[[goal]]
figure = "leakage_power_mw"
max = 2.78

[[goal]]
figure = "power_mw"
max = 61.4
