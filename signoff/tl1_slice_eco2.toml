# Glasgow-TL1 slice partition with both late changes (the delivered revision)
include = ["signoff/tl1_slice.limits.toml", "signoff/tl1_slice.common.toml"]
design = "designs/tl1_slice_eco2.json"

[files]
synth = "build/eco/eco1/build/slice/synth.v"
def = "build/eco/eco1/slice/final.def"
gds = "build/eco/eco1/slice/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/eco2/tree/constraints/tl1_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/eco2/tree/constraints/tl1_slice.shift.sdc"]

# Late change 1 is made on the base's routed slice. Its outline, pins,
# macros and clock tree stay, and no cell of the base moves.
[frozen]
start = "build/slice/final.def"
keep = ["outline", "pins", "ports", "placement", "clock_tree"]
except = ["eco1_*", "FILLER_*"]
reason = "the way compare that late change 1 adds beside each port's race compare, placed by its script under this prefix, and the fill that the script takes out and puts back around it"

# at most 1% of the base's 62,402 cells (fill, decap and taps aside) added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 624
