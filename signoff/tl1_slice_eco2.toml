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
# macros and clock tree stay, and no cell of the base moves. Its ten gates
# add no flop, port or pin and remove no cell, so nothing is excepted: a
# run with the earlier list (eco1_* and FILLER_*) found that neither name
# matched a change.
[frozen]
start = "build/slice/final.def"
keep = ["outline", "pins", "ports", "placement", "clock_tree"]

# at most 1% of the base's 63,421 cells (fill, decap and taps aside) added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 634
