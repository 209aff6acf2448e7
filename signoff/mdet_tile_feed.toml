# Release 1.3: the RTL and bench of 1.2 with the sequencer's requests to the reciprocal unit held while a
# pivot goes through it (patches in eco/1.2 and eco/1.3, applied to a copy by make feed-src), laid out
# anew and swapped to slower flavours as in 1.1 and 1.2. Same locked limits, modes, macros, power
# sources and crossings as releases 1.0 to 1.2.
include = ["signoff/mdet_tile.limits.toml", "signoff/mdet_tile.shared.toml"]
design = "$src/design.json"

# the copy that make feed-src writes; make check-feed-bench-bad names another
[vars]
src = "build/mdet_tile_1.3/src"

[files]
synth = "build/mdet_tile_1.3/synth.v"
def = "build/mdet_tile_1.3/vt_swap.def"
gds = "build/mdet_tile_1.3/vt_swap.gds"

# The logic changes, so cells, places and wires are new. What a parent sees of the tile stays as in 1.2.
[frozen]
start = "build/mdet_tile_1.2/vt_swap.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 changes the sequencer's RTL and is laid out anew inside the outline, ports and pins of release 1.2"

# the targets of 1.1 and 1.2 hold for 1.3 (1.2: 2.32 mW of leakage, 60.67 mW in all, at SS on the workload)
[[goal]]
figure = "leakage_power_mw"
max = 2.78

[[goal]]
figure = "power_mw"
max = 61.4
