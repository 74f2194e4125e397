# Glasgow-TL1 sequencer partition: sign-off of the hardened block
include = ["signoff/tl1_seq.limits.toml", "signoff/tl1_seq.common.toml"]
design = "designs/tl1_seq.json"

[files]
synth = "build/seq/synth.v"
def = "build/seq/final.def"
gds = "build/seq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_seq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_seq.shift.sdc"]
