# Glasgow-TL1 sequencer partition with both late changes (the delivered revision)
include = ["signoff/tl1_seq.limits.toml", "signoff/tl1_seq.common.toml"]
design = "designs/tl1_seq_eco2.json"

[files]
synth = "build/eco/eco2/build/seq/synth.v"
def = "build/eco/eco2/seq/final.def"
gds = "build/eco/eco2/seq/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/eco2/tree/constraints/tl1_seq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/eco2/tree/constraints/tl1_seq.shift.sdc"]

# Late change 2 is made on the base's routed sequencer. Its outline, old
# pins, macros and clock tree stay, and no cell of the base moves. The
# change adds the commit_lane_err outputs and five flops, which join
# existing clock leaves and scan chains.
[frozen]
start = "build/seq/final.def"
keep = ["outline", "pins", "ports", "placement", "clock_tree"]
except = ["eco2_*", "FILLER_*", "commit_lane_err*", "u_control.head_faulted*", "u_control.commit_lane_err*"]
reason = "the second-fault logic of late change 2 (the replayed-after-a-fault flag, the error override of the committed lanes and its four new output ports), placed by its script under the eco2_ prefix or under the registers' own names, and the fill that the script takes out and puts back around it"

# at most 1% of the base's 4,717 cells (fill, decap and taps aside) added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 47
