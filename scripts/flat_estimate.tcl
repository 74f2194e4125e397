# Top netlist and estimated wires from an unrouted top database, for trying
# the flat timing before the top routes. Never a sign-off input.

set corners {slow}
set from_db $::env(ESTIMATE_DB)
source [file join [file dirname [info script]] .. flow common.tcl]

# Clock nets are estimated only on propagated clocks.
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
if {[info exists estimate_layers]} {
  set_wire_rc -signal -layers $estimate_layers
}

set out $::env(ESTIMATE_OUT)
file mkdir $out
estimate_parasitics -placement -spef_file $out/$level.spef
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out/$level.v
