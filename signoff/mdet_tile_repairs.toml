# Release 1.2: the repaired RTL and bench (patches in eco/1.2, applied to a copy by make repairs-src),
# laid out anew and swapped to slower flavours as in 1.1. Same locked limits, modes, macros, power
# sources and crossings as releases 1.0 and 1.1.
include = ["signoff/mdet_tile.limits.toml", "signoff/mdet_tile.shared.toml"]
design = "$src/design.json"

# the copy that make repairs-src writes; make check-repairs-bench-bad names another
[vars]
src = "build/mdet_tile_1.2/src"

[files]
synth = "build/mdet_tile_1.2/synth.v"
def = "build/mdet_tile_1.2/vt_swap.def"
gds = "build/mdet_tile_1.2/vt_swap.gds"

# The logic changes, so cells, places and wires are new. What a parent sees of the tile stays as in 1.1.
[frozen]
start = "build/mdet_tile/vt_swap.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 repairs the RTL and is laid out anew inside the outline, ports and pins of release 1.1"

# the targets of 1.1 hold for 1.2 (1.1: 2.60 mW of leakage, 60.8 mW in all, at SS on the workload)
[[goal]]
figure = "leakage_power_mw"
max = 2.78

[[goal]]
figure = "power_mw"
max = 61.4
