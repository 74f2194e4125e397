# One buffer halfway along each net whose load is over its slew limit on
# the final wires, then those nets routed again

set slew_fix_buffer BUFx4f_ASAP7_75t_SL

set report_file $reports/route_slew.rpt
report_check_types -max_slew -violators -digits 1 > $report_file
set over {}
set stream [open $report_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> pin limit slew slack]} {
    lappend over $pin
  }
}
close $stream
puts "slew fix: [llength $over] pins over their limit"

set micron [$block getDbUnitsPerMicron]
set fixed {}
set fixed_nets [dict create]
foreach pin $over {
  lassign [split $pin /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $fixed_nets [$net getName]]} {
    continue
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    puts "slew fix: no driver on [$net getName], left as it is"
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found load_x load_y
  set location [list [expr {($driver_x + $load_x) / 2.0 / $micron}] [expr {($driver_y + $load_y) / 2.0 / $micron}]]
  dict set fixed_nets [$net getName] $net
  set buffer [insert_buffer -buffer_cell $slew_fix_buffer -net [$net getName] -location $location \
    -buffer_name slew_fix -net_name slew_fix_net]
  set inst [$block findInst [get_full_name $buffer]]
  lappend fixed $inst
  puts "slew fix: [$inst getName] on [$net getName] at [format {%.1f %.1f} {*}$location]"
}

if {[llength $fixed]} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $fixed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $fixed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  filler_placement {FILLER* DECAP*}
  global_connect
  check_placement
  write_stage 4_route

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/4_route.spef
  foreach corner $corners {
    read_spef -corner $corner $results/4_route.spef
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/route_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/route_hold.rpt
  set summary [open $reports/route_summary.txt a]
  puts $summary [format "slew_fix_setup_wns_ps %.1f" [worst_slack -max -corner slow]]
  puts $summary [format "slew_fix_hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
  puts $summary "slew_fix_pins_over [sta::max_slew_violation_count]"
  close $summary
  puts "slew fix: [llength $fixed] buffers, [sta::max_slew_violation_count] pins over their limit after"
}
