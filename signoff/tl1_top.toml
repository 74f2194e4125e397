# Glasgow-TL1 top level: sign-off of the strip with its hardened partitions
include = ["signoff/tl1_top.limits.toml", "signoff/tl1_top.common.toml"]
design = "designs/tl1_top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_top.shift.sdc"]

# hardened partitions, with each corner's timing view
[[macro]]
name = "tl1_slice"
lef = "build/slice/views/tl1_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/tl1_slice_slow.lib", typical = "build/slice/views/tl1_slice_typical.lib", fast = "build/slice/views/tl1_slice_fast.lib" }

[[macro]]
name = "tl1_seq"
lef = "build/seq/views/tl1_seq.lef"
gds = "build/seq/final.gds"
lib = { slow = "build/seq/views/tl1_seq_slow.lib", typical = "build/seq/views/tl1_seq_typical.lib", fast = "build/seq/views/tl1_seq_fast.lib" }
