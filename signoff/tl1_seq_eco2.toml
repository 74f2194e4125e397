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
# pins, macros and clock tree stay, and no cell of the base moves; 32 cells
# of the fault inputs' paths take their SLVT twins in place. The change adds
# the commit_lane_err outputs and five flops, which join existing clock
# leaves and scan chains.
[frozen]
start = "build/seq/final.def"
keep = ["outline", "pins", "ports", "placement", "clock_tree"]
except = [
  # the error override of each committed lane, the outputs that the
  # revision's RTL adds to the sequencer for the top's response register
  "commit_lane_err[0]",
  "commit_lane_err[1]",
  "commit_lane_err[2]",
  "commit_lane_err[3]",
  # the registers of those outputs, new sinks of commit_lane_en's clock leaf
  "u_control.commit_lane_err[0]$_SDFF_PP0_",
  "u_control.commit_lane_err[1]$_SDFF_PP0_",
  "u_control.commit_lane_err[2]$_SDFF_PP0_",
  "u_control.commit_lane_err[3]$_SDFF_PP0_",
  # the flag of a quad at the head that has faulted once, a new sink of
  # commit_valid's clock leaf
  "u_control.head_faulted$_SDFF_PP0_",
]
reason = "late change 2 adds four ports and five flops to the sequencer, and nothing else that the kept items cover: the ports carry the second fault's error override to the top, and each flop joins the clock leaf and scan chain of the register beside it"

# at most 1% of the base's 4,593 cells (fill, decap and taps aside) added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 45
