# Clock arrival at the registers by group, after the tree. Run on a level's
# database with STAGE set, or sourced by the flat timing with
# clock_report_file set.

if {![info exists clock_report_file]} {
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
  set clock_report_file $::env(RESULTS)/reports/clock_arrival.txt
}

# A register's group is its partition instance in a flat design, or else
# the first name of its instance path (the unit of the top or the
# partition).
proc clock_group {name} {
  set slash [string first / $name]
  if {$slash >= 0} {
    return [string range $name 0 [expr {$slash - 1}]]
  }
  set parts [split $name .]
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return top
}

proc clock_row {report group clock values} {
  set values [lsort -real $values]
  if {[llength $values] == 0} {
    puts $report [format "%-28s %-8s %7d" $group $clock 0]
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-28s %-8s %7d %9.1f %9.1f %9.1f %9.1f" $group $clock [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Each clock pin's arrival is taken midway between its early and late
# arrival, which leaves the derates out. Clock gates are no leaves, and the
# macros' clock pins are kept apart from the flops.
set register_clock_pins {}
if {[llength [get_clocks -quiet reg_clk]] > 0} {
  foreach pin [all_registers -clock reg_clk -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
  }
}
set arrivals [dict create]
set leaf_arrival [dict create]
set untimed 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    incr untimed
    continue
  }
  set arrival [expr {($early + $late) / 2}]
  set name [get_full_name $cell]
  dict set leaf_arrival $name $arrival
  set group [clock_group $name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict lappend arrivals [list macros clk] $arrival
  } elseif {[dict exists $register_clock_pins [get_full_name $pin]]} {
    dict lappend arrivals [list "reg_clk registers" reg_clk] $arrival
  } else {
    dict lappend arrivals [list $group clk] $arrival
    dict lappend arrivals [list "all clk registers" clk] $arrival
    if {[string first / $name] < 0} {
      dict lappend arrivals [list "$level own registers" clk] $arrival
    }
  }
}

set report [open $clock_report_file w]
puts $report "clock arrival at register clock pins, ps, midway between early and late"
puts $report [format "%-28s %-8s %7s %9s %9s %9s %9s" group clock sinks min mean max spread]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key group clock
  if {[string match "* registers" $group] || $group eq "macros"} {
    continue
  }
  clock_row $report $group $clock [dict get $arrivals $key]
}
foreach key [list [list "$level own registers" clk] [list "reg_clk registers" reg_clk] [list "all clk registers" clk] [list macros clk]] {
  if {[dict exists $arrivals $key]} {
    clock_row $report {*}$key [dict get $arrivals $key]
  }
}

# A partition's clock pin, where the level places partitions as blocks
if {[info exists block_masters]} {
  foreach inst [get_cells -filter "is_hierarchical == false"] {
    if {[lsearch -exact $block_masters [get_property $inst ref_name]] < 0} {
      continue
    }
    set pin [get_pins [get_full_name $inst]/clk]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    clock_row $report "[get_full_name $inst] (pin)" clk [list $arrival]
  }
}
if {$untimed > 0} {
  puts $report "$untimed register clock pins have no clock arrival"
}
close $report
puts [read [open $clock_report_file]]
