# Glasgow-TL1 top level with the fill-race rule (late change 1)
include = ["signoff/tl1_top.limits.toml", "signoff/tl1_top.common.toml"]
design = "designs/tl1_top_eco1.json"

# Late change 1 leaves the top's own logic and layout as the base's. Only its
# GDS is merged again, with the changed slices.
[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/eco/eco1/top/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/eco1/tree/constraints/tl1_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/eco1/tree/constraints/tl1_top.shift.sdc"]

# hardened partitions of this revision, and their own runs
[[macro]]
name = "tl1_slice"
lef = "build/eco/eco1/slice/views/tl1_slice.lef"
gds = "build/eco/eco1/slice/final.gds"
lib = { slow = "build/eco/eco1/slice/views/tl1_slice_slow.lib", typical = "build/eco/eco1/slice/views/tl1_slice_typical.lib", fast = "build/eco/eco1/slice/views/tl1_slice_fast.lib" }
report = "build/signoff/tl1_slice_eco1/report.json"

[[macro]]
name = "tl1_seq"
lef = "build/seq/views/tl1_seq.lef"
gds = "build/seq/final.gds"
lib = { slow = "build/seq/views/tl1_seq_slow.lib", typical = "build/seq/views/tl1_seq_typical.lib", fast = "build/seq/views/tl1_seq_fast.lib" }
report = "build/signoff/tl1_seq_eco1/report.json"

# No [frozen] table: sign-off refuses a start that is the final layout itself.
