# A partition's views for the top: the timing view of one corner, and at
# the slow corner the abstract too. Each corner runs in a session of its
# own, because a session with several corners gives every view the slow
# clock-to-output.

set corner $::env(VIEW_CORNER)
set corners [list $corner]
set from_db $::env(VIEW_DB)
set ::env(SDC) $::env(VIEW_SDC)
source [file join [file dirname [info script]] common.tcl]

# A placed partition is timed with ideal clocks and estimated wires, a
# partition behind its tree with propagated clocks, and a routed one with
# the wires that the route stage extracted.
regexp {([0-9])_[a-z]+\.odb$} $from_db -> stage
if {$stage >= 3} {
  set_propagated_clock [all_clocks]
}
if {$stage >= 4} {
  read_spef [file rootname $from_db].spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $::env(VIEWS)/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$level.lef
}
