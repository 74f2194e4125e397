# Glasgow-TL1 sequencer partition with the fill-race rule (late change 1)
include = ["signoff/tl1_seq.limits.toml", "signoff/tl1_seq.common.toml"]
design = "designs/tl1_seq_eco1.json"

[files]
synth = "build/seq/synth.v"
def = "build/seq/final.def"
gds = "build/seq/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/eco1/tree/constraints/tl1_seq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/eco1/tree/constraints/tl1_seq.shift.sdc"]

# Late change 1 leaves the sequencer's RTL and layout as the base's, so this
# run holds the base's layout to the revision's bench. It has no [frozen]
# table, since sign-off refuses a start that is the final layout itself.
