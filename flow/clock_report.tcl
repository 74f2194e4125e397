# Clock arrival at the registers of one level after its tree, by group: the
# first name of each register's instance path, and each partition's clock
# pin. Run in the stage's session or on its database with STAGE set.

if {![info exists from_db]} {
  set corners {slow}
  set from_db $::env(RESULTS)/$::env(STAGE).odb
  source [file join [file dirname [info script]] common.tcl]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set spef [file rootname $from_db].spef
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

proc clock_group {pin} {
  set name [get_full_name $pin]
  set parts [split $name ./]
  if {[llength $parts] > 2} {
    return [lindex $parts 0]
  }
  return top
}

# registers' clock pins, and the partitions' clock pins
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  dict lappend arrivals [clock_group $pin] $arrival
}
foreach inst [get_cells -filter "is_hierarchical == false"] {
  set master [get_property $inst ref_name]
  if {[lsearch -exact $block_masters $master] < 0} {
    continue
  }
  set pin [get_pins [get_full_name $inst]/clk]
  dict lappend arrivals "[get_full_name $inst] (pin)" [get_property $pin arrival_max_rise]
}

set report [open $::env(RESULTS)/reports/clock_arrival.txt w]
puts $report [format "%-28s %7s %9s %9s %9s" group sinks min_ps mean_ps max_ps]
set all {}
dict for {group values} $arrivals {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-28s %7d %9.1f %9.1f %9.1f" $group [llength $values] [lindex $values 0] $mean [lindex $values end]]
  if {![string match "*(pin)" $group]} {
    lappend all {*}$values
  }
}
set all [lsort -real $all]
puts $report [format "%-28s %7d %9.1f %9.1f %9.1f" "all registers" [llength $all] [lindex $all 0] \
  [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [lindex $all end]]
close $report
puts [read [open $::env(RESULTS)/reports/clock_arrival.txt]]
