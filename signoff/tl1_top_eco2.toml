# Glasgow-TL1 top level with both late changes (the delivered revision)
include = ["signoff/tl1_top.limits.toml", "signoff/tl1_top.common.toml"]
design = "designs/tl1_top_eco2.json"

[files]
synth = "build/eco/eco2/build/top/synth.v"
def = "build/eco/eco2/top/final.def"
gds = "build/eco/eco2/top/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/eco2/tree/constraints/tl1_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/eco2/tree/constraints/tl1_top.shift.sdc"]

# hardened partitions of this revision, and their own runs
[[macro]]
name = "tl1_slice"
lef = "build/eco/eco1/slice/views/tl1_slice.lef"
gds = "build/eco/eco1/slice/final.gds"
lib = { slow = "build/eco/eco1/slice/views/tl1_slice_slow.lib", typical = "build/eco/eco1/slice/views/tl1_slice_typical.lib", fast = "build/eco/eco1/slice/views/tl1_slice_fast.lib" }
report = "build/signoff/tl1_slice_eco2/report.json"

[[macro]]
name = "tl1_seq"
lef = "build/eco/eco2/seq/views/tl1_seq.lef"
gds = "build/eco/eco2/seq/final.gds"
lib = { slow = "build/eco/eco2/seq/views/tl1_seq_slow.lib", typical = "build/eco/eco2/seq/views/tl1_seq_typical.lib", fast = "build/eco/eco2/seq/views/tl1_seq_fast.lib" }
report = "build/signoff/tl1_seq_eco2/report.json"

# Late change 2 is made on the base's routed top. Its outline, pins and pin
# order, the partitions' places and the clock tree stay, and no cell of
# the base moves. IRQ_STATUS and IRQ_MASK gain bit 4, whose flops join
# existing clock leaves and scan chains. The sequencer's new outputs join
# no top-level port.
[frozen]
start = "build/top/final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
except = [
  # bit 4 of IRQ_MASK, beside bit 3 on its clock leaf
  "u_regfile.irq_mask[4]$_DFFE_PP_",
  # the clear mask of an IRQ_STATUS write, bit 4, beside bit 3
  "u_regfile.status_clear_mask[4]$_DFFE_PP_",
  # the second-fault event gathered in the clk domain, beside bit 3
  "u_regfile.irq_events[4]$_DFF_P_",
  # IRQ_STATUS bit 4 (SECOND_FAULT), beside bit 3
  "u_regfile.irq_status[4]$_DFF_P_",
]
reason = "late change 2 adds the four flops of the second-fault interrupt bit, each a new sink of the clock leaf and a link of the scan chain of bit 3 of its register; its other 106 cells are gates and buffers, which no kept item counts"

# at most 1% of the base's 37,224 cells (fill, decap and taps aside) added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 372
