# Top routing: the common stage, then the scan enable's nets once more,
# then the last setup misses on sign-off's extraction

source [file join [file dirname [info script]] .. route.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
source [file join [file dirname [info script]] .. timing_eco.tcl]
