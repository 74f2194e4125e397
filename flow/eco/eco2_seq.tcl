# ECO 2 on the sequencer: a hit of a quad that has faulted before gives up
# on a second fault, and its lanes are committed with the error override

source [file join [file dirname [info script]] common.tcl]

# Slices' faults behind their input buffers, with their loads before the
# change and the timing through them
set raw_faults {}
set input_buffers {}
set raw_loads {}
for {set bit 0} {$bit < 8} {incr bit} {
  set port_net [[$block findBTerm "sl_rc_fault\[$bit\]"] getNet]
  set input_buffer [[lindex [$port_net getITerms] 0] getInst]
  set raw [[$input_buffer findITerm Y] getNet]
  lappend raw_faults $raw
  lappend input_buffers $input_buffer
  set loads {}
  foreach iterm [$raw getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lappend raw_loads $loads
}
set base_timing [touched_slack [get_nets [lmap net $raw_faults {$net getName}]]]

# Registers of the re-check stage. The pass record is a packed struct, so
# its fields are bits of stage[6]: valid 34, squash 33, port_slice 27:20,
# lanes 19:16 and lane_port 15:12. The outcome holds hit in bits 3:2 and
# port1_dead in bit 1. Every flop drives QN, the inverse of its value.
set recheck "u_record.stage\[6\]"
set outcome "u_record.outcome\[6\]"
set not_reset [register_output "reset_retime\[1\]"]
set not_valid [register_output "$recheck\[34\]"]
set not_squash [register_output "$recheck\[33\]"]
set not_port1_dead [register_output "$outcome\[1\]"]
set event_fault_flop [register u_control.event_fault]
set commit_valid_flop [register u_control.commit_valid]

# Marked quad: set by a fault that replays, cleared at the commit. The
# event_fault flop's input is that fault under reset, and the commit_valid
# flop's input is the commit under reset. The fault comes late, so it takes
# one SLVT AOI21 to the flop, in its complement: the input of the inverter
# that drives it where there is one.
set faulted_input [new_net eco2_head_faulted_d]
set faulted_flop [new_register "u_control.head_faulted\$_SDFF_PP0_" eco2_head_faulted_q $faulted_input $commit_valid_flop]
set not_faulted [[$faulted_flop findITerm QN] getNet]
set not_kept [new_net eco2_faulted_not_kept]
new_cell eco2_faulted_not_kept OR2x2_ASAP7_75t_L [list A $not_faulted B $not_reset Y $not_kept] $commit_valid_flop
set fault_event [[$event_fault_flop findITerm D] getNet]
set fault_driver [[$fault_event getFirstOutput] getInst]
if {[regexp {^INVx} [[$fault_driver getMaster] getName]]} {
  set not_fault_event [[$fault_driver findITerm A] getNet]
} else {
  set not_fault_event [new_net eco2_not_fault_event]
  new_cell eco2_not_fault_event INVx1_ASAP7_75t_L [list A $fault_event Y $not_fault_event] $commit_valid_flop
}
new_cell eco2_head_faulted AOI21x1_ASAP7_75t_SL [list A1 $not_fault_event A2 $not_kept \
  B [[$commit_valid_flop findITerm D] getNet] Y $faulted_input] $commit_valid_flop

# Per port, any slice's fault on that port, and the second fault of a
# marked hit. A slice faults only on the pass's own lookups, so the pass's
# slices need no mask here.
set outcome_flop [register "$outcome\[2\]"]
set second_faults {}
set fault_gates {}
for {set port 0} {$port < 2} {incr port} {
  set not_hit [register_output "$outcome\[[expr {2 + $port}]\]"]

  set raw_fault [new_net eco2_raw_fault_$port]
  new_cell eco2_raw_fault_$port OR4x1_ASAP7_75t_L [list \
    A [lindex $raw_faults $port] B [lindex $raw_faults [expr {2 + $port}]] \
    C [lindex $raw_faults [expr {4 + $port}]] D [lindex $raw_faults [expr {6 + $port}]] Y $raw_fault] $outcome_flop

  set marked_hit [new_net eco2_marked_hit_$port]
  new_cell eco2_marked_hit_$port NOR3x1_ASAP7_75t_L \
    [list A $not_valid B $not_hit C $not_faulted Y $marked_hit] $outcome_flop
  set second [new_net eco2_second_fault_$port]
  if {$port == 0} {
    new_cell eco2_second_fault_$port AND3x1_ASAP7_75t_L \
      [list A $raw_fault B $not_squash C $marked_hit Y $second] $outcome_flop
  } else {
    new_cell eco2_second_fault_$port AND4x1_ASAP7_75t_L \
      [list A $raw_fault B $not_squash C $not_port1_dead D $marked_hit Y $second] $outcome_flop
  }
  lappend second_faults $second

  set open [new_net eco2_fault_open_$port]
  new_cell eco2_fault_open_$port OR2x2_ASAP7_75t_L [list A $not_hit B $not_faulted Y $open] $outcome_flop
  lappend fault_gates $open
}

# The slices' faults reach the existing logic only where no second fault
# is taken, so the second fault neither stops issue nor invalidates. The
# fault inputs start the sequencer's critical path (the kill of a re-check
# into the queue's read address), so the gate is an SLVT AND2x4 behind the
# input buffer, which becomes its SLVT twin. Every port must meet a buffer
# first, so the gate cannot take the port itself.
set gated_faults {}
set input_buffers_swapped {}
for {set bit 0} {$bit < 8} {incr bit} {
  set input_buffer [lindex $input_buffers $bit]
  set gated [new_net eco2_fault_$bit]
  lappend gated_faults $gated
  new_cell eco2_fault_$bit AND2x4_ASAP7_75t_SL \
    [list A [lindex $raw_faults $bit] B [lindex $fault_gates [expr {$bit % 2}]] Y $gated] $input_buffer
  foreach iterm [lindex $raw_loads $bit] {
    reconnect [$iterm getInst] [[$iterm getMTerm] getName] $gated
  }
  set twin [[ord::get_db] findMaster [regsub {_L$} [[$input_buffer getMaster] getName] _SL]]
  if {$twin ne "NULL"} {
    $input_buffer swapMaster $twin
    lappend input_buffers_swapped [$input_buffer getName]
  }
}

# Error override of each lane: the second fault of the lane's port, under
# reset, registered beside commit_lane_en and sent out beside its pin
for {set lane 0} {$lane < 4} {incr lane} {
  set enable_flop [register "u_control.commit_lane_en\[$lane\]"]
  set not_port1 [register_output "$recheck\[[expr {12 + $lane}]\]"]
  set port1 [new_net eco2_lane_port_$lane]
  new_cell eco2_lane_port_$lane INVx1_ASAP7_75t_L [list A $not_port1 Y $port1] $enable_flop
  set not_second [new_net eco2_lane_second_$lane]
  new_cell eco2_lane_second_$lane AOI22x1_ASAP7_75t_L \
    [list A1 [lindex $second_faults 1] A2 $port1 B1 [lindex $second_faults 0] B2 $not_port1 Y $not_second] $enable_flop
  set error [new_net eco2_lane_error_$lane]
  new_cell eco2_lane_error_$lane NOR3x1_ASAP7_75t_L \
    [list A $not_second B [register_output "$recheck\[[expr {16 + $lane}]\]"] C $not_reset Y $error] $enable_flop

  set error_flop [new_register "u_control.commit_lane_err\\\[$lane\\\]\$_SDFF_PP0_" eco2_commit_lane_err_q_$lane $error $enable_flop]
  set port_net [new_net "commit_lane_err\[$lane\]" ""]
  set enable_port "commit_lane_en\[$lane\]"
  set enable_buffer [[lindex [[[$block findBTerm $enable_port] getNet] getITerms] 0] getInst]
  new_cell eco2_commit_lane_err_$lane INVx2_ASAP7_75t_L \
    [list A [[$error_flop findITerm QN] getNet] Y $port_net] $enable_buffer
  new_output_port "commit_lane_err\[$lane\]" $port_net M5 south [expr {[port_along $enable_port south] + 0.72}]
}

# Paths through the changed logic
set touched [get_nets [lmap net [concat $gated_faults $second_faults] {$net getName}]]

legalize_new_cells
route_touched_nets
write_stage 5_eco
extract_and_time 5_eco

# The fault gate costs the queue's read address about 20 ps, which the
# path's own logic gives back in SLVT, with 5 ps kept for sign-off's
# extraction.
set resized [concat $input_buffers_swapped [speed_up_through $touched 8 5.0]]
puts "eco2: resized [llength $resized] cells to SLVT: $resized"
write_stage 5_eco

# Reports
report_checks -through $touched -path_delay max -corner slow -group_path_count 4 -digits 1 > $reports/eco2_setup_touched.rpt
report_checks -through $touched -path_delay min -corner fast -group_path_count 4 -digits 1 > $reports/eco2_hold_touched.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
lassign $base_timing base_setup base_hold
lassign [touched_slack $touched] eco_setup eco_hold
set drc [open $reports/eco_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set summary [open $reports/eco_summary.txt w]
puts $summary "cells_added [llength $eco_cells]"
puts $summary "nets_touched [llength $eco_nets]"
puts $summary "base_instances $base_instances"
puts $summary "router_violations $router_violations"
puts $summary "cells_moved [moved_cells]"
puts $summary "cells_resized [llength $resized]"
puts $summary "touched_setup_ps $base_setup $eco_setup"
puts $summary "touched_hold_ps $base_hold $eco_hold"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
close $summary
puts "eco2: [string trim [read [open $reports/eco_summary.txt]]]"
