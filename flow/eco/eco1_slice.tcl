# ECO 1 on the slice: a hit races a fill only when the fill replaces the
# hit's own way

source [file join [file dirname [info script]] common.tcl]

# Per port, the way that the primary lookup matched (stage_way[4] of the
# port) is compared with the way of the fill held through its window. Both
# are flops with QN outputs, so XOR of the two outputs is XOR of the ways.
# The race flop's input ends in the shadow re-check's fault, which leaves it
# no slack, so the compare joins the race term at the least critical input
# of the gate that drives the flop, on an input whose one value holds the
# gate's output at 0. An input that holds it at 0 when low takes the
# equality through an AND, and one that holds it at 0 when high takes the
# difference through an OR. Either way the output becomes the old race term
# and the equality. The gate is judged by its Liberty function, since the
# routed bases differ in the cell that synthesis and repair chose there.
set base_race_nets {}
for {set port 0} {$port < 2} {incr port} {
  lappend base_race_nets [[[register "rc_race\[$port\]"] findITerm D] getNet]
}
set base_timing [touched_slack [get_nets [lmap net $base_race_nets {$net getName}]]]

proc input_slack {inst pin} {
  set worst ""
  foreach path [find_timing_paths -through [get_pins [$inst getName]/$pin] -path_delay max -corner slow] {
    set worst [$path slack]
  }
  if {$worst eq ""} {
    error "eco: no path through [$inst getName]/$pin"
  }
  return $worst
}

# Inputs of a one-output cell, each with the value that holds its output
# at 0 whatever the other inputs do, from the cell's Liberty function
proc zero_holding_inputs {inst} {
  set master [[$inst getMaster] getName]
  set inputs {}
  set function ""
  foreach lib_pin [get_lib_pins */$master/*] {
    set direction [get_property $lib_pin direction]
    if {$direction eq "input"} {
      lappend inputs [get_name $lib_pin]
    } elseif {$direction eq "output"} {
      set function [get_property $lib_pin function]
    }
  }
  set inputs [lsort -unique $inputs]
  if {$function eq "" || ![regexp {^[A-Za-z0-9_()*+! ]+$} $function]} {
    error "eco: no function of $master that this script can read: '$function'"
  }
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$value(\1)} condition
  set condition [string map {* && + ||} $condition]
  set holding {}
  foreach pin $inputs {
    set others [lsearch -all -inline -exact -not $inputs $pin]
    foreach held {0 1} {
      set always_zero 1
      for {set row 0} {$row < (1 << [llength $others])} {incr row} {
        array unset value
        set value($pin) $held
        set bit 0
        foreach other $others {
          set value($other) [expr {($row >> $bit) & 1}]
          incr bit
        }
        if {[expr $condition]} {
          set always_zero 0
          break
        }
      }
      if {$always_zero} {
        lappend holding $pin $held
      }
    }
  }
  return $holding
}

set race_nets {}
for {set port 0} {$port < 2} {incr port} {
  set race_flop [register "rc_race\[$port\]"]
  set driver [[[lindex $base_race_nets $port] getFirstOutput] getInst]
  set joint_pin ""
  foreach {pin held} [zero_holding_inputs $driver] {
    set slack [input_slack $driver $pin]
    if {$joint_pin eq "" || $slack > $joint_slack} {
      set joint_pin $pin
      set joint_held $held
      set joint_slack $slack
    }
  }
  if {$joint_pin eq ""} {
    error "eco: no input of [[$driver getMaster] getName] holds race flop $port at 0"
  }
  if {$joint_held == 0} {
    set compare NOR3x1_ASAP7_75t_L
    set joint AND2x2_ASAP7_75t_L
  } else {
    set compare OR3x1_ASAP7_75t_L
    set joint OR2x2_ASAP7_75t_L
  }
  puts "eco1: port $port joins [[$driver getMaster] getName] [$driver getName]/$joint_pin, held at $joint_held, slack [format %.1f [sta::time_sta_ui $joint_slack]] ps"

  set differences {}
  for {set bit 0} {$bit < 3} {incr bit} {
    set hit_way [register_output "stage_way\[[expr {18 + 3 * $port + $bit}]\]"]
    set fill_way [register_output "u_tag_write.fill_held_way\[$bit\]"]
    set difference [new_net eco1_way_difference_${port}_$bit]
    new_cell eco1_way_xor_${port}_$bit XOR2x1_ASAP7_75t_L \
      [list A $hit_way B $fill_way Y $difference] $driver
    lappend differences $difference
  }

  set way_compare [new_net eco1_way_compare_$port]
  new_cell eco1_way_compare_$port $compare \
    [list A [lindex $differences 0] B [lindex $differences 1] C [lindex $differences 2] Y $way_compare] $driver

  set joint_input [[$driver findITerm $joint_pin] getNet]
  set race_term [new_net eco1_race_term_$port]
  new_cell eco1_race_term_$port $joint [list A $joint_input B $way_compare Y $race_term] $driver
  reconnect $driver $joint_pin $race_term
  lappend race_nets [[lindex $base_race_nets $port] getName]
}

legalize_new_cells
route_touched_nets
write_stage 5_eco
extract_and_time 5_eco

# Reports
report_checks -through [get_nets $race_nets] -path_delay max -corner slow -group_path_count 2 -digits 1 > $reports/eco1_race_setup.rpt
report_checks -through [get_nets $race_nets] -path_delay min -corner fast -group_path_count 2 -digits 1 > $reports/eco1_race_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
lassign $base_timing base_setup base_hold
lassign [touched_slack [get_nets $race_nets]] race_setup race_hold
set drc [open $reports/eco_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set summary [open $reports/eco_summary.txt w]
puts $summary "cells_added [llength $eco_cells]"
puts $summary "nets_touched [llength $eco_nets]"
puts $summary "base_instances $base_instances"
puts $summary "router_violations $router_violations"
puts $summary "cells_moved [moved_cells]"
puts $summary "race_setup_ps $base_setup $race_setup"
puts $summary "race_hold_ps $base_hold $race_hold"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
close $summary
puts "eco1: [string trim [read [open $reports/eco_summary.txt]]]"
