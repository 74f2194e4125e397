# Scan enable repaired on the routed top
#
# The functional constraints hold scan_en at 0. Design repair buffers its
# nets at global routing when asked, but the repair on extracted wires does
# not look at them again and resizes their cells for area, so 54 scan-enable
# pins ended over the 320 ps slew limit at SS (worst 408 ps, sign-off run of
# commit 7140284). Here the case analysis is lifted, so that every slew on
# those nets is computed, and design repair works on the extracted wires
# with a margin. Only the new and resized cells move, and only their nets
# are routed again.

# Liberty's limit, and the margin that repair keeps below it, because
# sign-off extracts the wires afresh
set scan_enable_slew_limit 320
set scan_enable_slew_margin 10

proc scan_enable_nets {} {
  global block
  set nets {}
  set front [list [[$block findBTerm scan_en] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $nets
}

# Pins on the scan enable's nets over the limit, into a file, and the worst
# slew of any corner
proc scan_enable_slews {file} {
  set count 0
  set over 0
  set worst 0.0
  set stream [open $file w]
  foreach net [scan_enable_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $pin] slew_max]
      incr count
      if {$slew > $worst} {
        set worst $slew
      }
      if {$slew > $::scan_enable_slew_limit} {
        puts $stream [format "%s %.1f" $pin $slew]
        incr over
      }
    }
  }
  close $stream
  return [list $count $over [format %.1f $worst]]
}

unset_case_analysis [get_ports scan_en]
lassign [scan_enable_slews $reports/scan_enable_before.txt] pins over worst
puts "scan enable: $pins pins, $over over $scan_enable_slew_limit ps, worst $worst ps, before repair"

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design {*}$repair_design_args -slew_margin $scan_enable_slew_margin

# Cells that repair left as they were keep their places.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "scan enable: [llength $changed] cells added or resized"

# Their nets are routed again.
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$route_args
filler_placement {FILLER* DECAP*}
global_connect
check_placement
write_stage 4_route

# Reports on extracted wires, as the common stage writes them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/4_route.spef
foreach corner $corners {
  read_spef -corner $corner $results/4_route.spef
}
unset_case_analysis [get_ports scan_en]
lassign [scan_enable_slews $reports/scan_enable_after.txt] pins over worst
puts "scan enable: $pins pins, $over over $scan_enable_slew_limit ps, worst $worst ps, after repair"

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/route_hold.rpt
set drc [open $reports/route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set summary [open $reports/route_summary.txt w]
puts $summary "router_violations $router_violations"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_slow_ps %.1f" [worst_slack -min -corner slow]]
puts $summary [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
puts $summary "scan_enable_pins_over $over"
close $summary
puts "route: [string trim [read [open $reports/route_summary.txt]]]"
