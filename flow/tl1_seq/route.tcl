# Sequencer routing: the common stage, then the last setup misses on
# sign-off's extraction (timing_eco.tcl), which also gives the flat timing
# the sequencer's wires as that extractor reads them

source [file join [file dirname [info script]] .. route.tcl]
source [file join [file dirname [info script]] .. timing_eco.tcl]
