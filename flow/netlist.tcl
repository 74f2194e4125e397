# Netlist of a level's final DEF, without the fill and tap cells, for the
# equivalence check and the hand-off views. Run with DEF, NETLIST_OUT and
# LEFS set.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(NETLIST_OUT)
