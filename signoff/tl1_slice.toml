# Glasgow-TL1 slice partition: sign-off of the hardened block
include = ["signoff/tl1_slice.limits.toml", "signoff/tl1_slice.common.toml"]
design = "designs/tl1_slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_slice.shift.sdc"]
