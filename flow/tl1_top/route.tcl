# Top routing: the common stage, then the scan enable's nets once more

source [file join [file dirname [info script]] .. route.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
