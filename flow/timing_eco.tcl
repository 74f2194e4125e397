# The last setup misses of a routed level mended on its routed database,
# on the wires as sign-off's extractor reads them, and at the top first the
# port registers' clocks (tl1_top/port_clocks.tcl).
#
# On the layout of commit 946129d the top's route stage read the path from
# the sequencer's commit_lane_en[2] into u_rsp_reg.written_poison[2] at
# +8.8 ps and sign-off at -21.4 ps. The two read the same total resistance
# and capacitance on its nets (within 2%), but sign-off's extractor puts a
# long net's coupling on few nodes near its far end, so each weak repeater
# on it reads up to 7 ps slower. So the routed design is extracted again by
# that extractor (extract.tcl), and every path that misses setup there by
# less than the level's margin gets the logic cells on it swapped to their
# SLVT twins, a path a round. A twin has the same footprint and pins, so no
# wire and no other cell moves; only the GDS changes. Run at the end of a
# level's route stage, with EXTRACT_RUN and EXTRACT_LEFS set.

set rcx_spef $results/4_route.rcx.spef
proc rcx_parasitics {} {
  global results reports platform flow_dir corners rcx_spef
  write_def $results/4_route.def
  set ::env(LEFS) $::env(EXTRACT_LEFS)
  set ::env(DEF) $results/4_route.def
  set ::env(KIT_RC_DIR) $platform
  set ::env(SPEF_OUT) $rcx_spef
  file delete -force $rcx_spef
  if {[catch {exec {*}$::env(EXTRACT_RUN) [file join $flow_dir extract.tcl] >& $reports/extract.log} message]} {
    error "timing ECO: the extraction failed ($message), see $reports/extract.log"
  }
  if {![file exists $rcx_spef] || [file size $rcx_spef] == 0} {
    error "timing ECO: the extraction wrote no parasitics, see $reports/extract.log"
  }
  foreach corner $corners {
    read_spef -corner $corner $rcx_spef
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
rcx_parasitics

# First, where the level's settings ask, the port registers' clocks
# (tl1_top/port_clocks.tcl): the clock nets that change are routed again
# and extracted.
if {[info exists port_clock_tolerance]} {
  source [file join [file dirname [info script]] tl1_top port_clocks.tcl]
  proc routed_port_parasitics {} {
    global route_args
    global_route -end_incremental
    detailed_route {*}$route_args
    filler_placement {FILLER* DECAP*}
    global_connect
    rcx_parasitics
    global_route -start_incremental
  }
  global_route -start_incremental
  balance_port_clocks clk routed_port_parasitics
  global_route -end_incremental
  set drc [open $reports/route_drc.rpt]
  set router_violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}

# Then the setup misses
#
# Worst path of each endpoint under the margin, worst first. Where the
# settings give timing_eco_output_margin, paths to output ports count as
# failing under that margin.
proc failing_setup_paths {} {
  global timing_eco_margin
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $timing_eco_margin \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[info exists ::timing_eco_output_margin]} {
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
        -slack_max $::timing_eco_output_margin -group_path_count 100000 -endpoint_path_count 1] {
      if {[sta::time_sta_ui [$path_end slack]] >= $timing_eco_margin} {
        lappend ends $path_end
      }
    }
  }
  return [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends]
}

# The logic cells of one path to their SLVT twins; returns how many
proc swap_path {path_end swapped_var} {
  upvar $swapped_var swapped
  global timing_eco_hold_guard
  set changed 0
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [lsearch -exact $swapped [$inst getName]] >= 0} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    # Where the settings say timing_eco_registers, the register that
    # launches the path swaps too, judged at its output.
    set register [$master isSequential]
    if {$register && (![info exists ::timing_eco_registers] || !$::timing_eco_registers
        || [get_property $pin direction] ne "output")} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
          && !($register && [$iterm isInputSignal])} {
        set clock_cell 1
      }
    }
    set twin [[ord::get_db] findMaster [regsub {_L$} [$master getName] _SL]]
    if {$clock_cell || $twin eq "NULL" || $twin eq $master} {
      continue
    }
    # A cell on a path with little hold slack keeps its flavour.
    if {[get_property $pin slack_min] < $timing_eco_hold_guard} {
      continue
    }
    $inst swapMaster $twin
    lappend swapped [$inst getName]
    incr changed
  }
  return $changed
}

# One pass of swaps: the logic cells of the worst path to their SLVT
# twins, a path a round, until setup meets the margin or no failing path
# has anything left to swap. A worst path without a cell to swap gives way
# to the next: on the top of commit b0a9681 the worst path was all SLVT,
# and the pass had stopped there with 27 endpoints still missing, most of
# them through LVT cells.
proc swap_pass {} {
  global timing_eco_rounds timing_eco_margin timing_eco_hold_guard
  set before_setup [worst_slack -max -corner slow]
  set before_hold [worst_slack -min -corner fast]
  set swapped {}
  for {set round 0} {$round < $timing_eco_rounds} {incr round} {
    set failing [failing_setup_paths]
    if {[llength $failing] == 0} {
      break
    }
    set changed 0
    foreach path_end $failing {
      incr changed [swap_path $path_end swapped]
      if {$changed} {
        break
      }
    }
    if {$changed == 0} {
      break
    }
  }
  set after_setup [worst_slack -max -corner slow]
  set after_hold [worst_slack -min -corner fast]
  puts [format "timing ECO: %d cells to SLVT in %d rounds; setup %.1f to %.1f ps at the slow corner, hold %.1f to %.1f ps at the fast one" \
    [llength $swapped] $round $before_setup $after_setup $before_hold $after_hold]
  # Faster cells shorten hold paths too. Swaps that would make hold miss
  # are all taken back.
  if {$after_hold < min($before_hold, 0.0) - 0.05} {
    foreach name $swapped {
      set inst [[ord::get_db_block] findInst $name]
      $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    }
    puts "timing ECO: taken back, since hold would miss"
    set swapped {}
  }
  return $swapped
}

# Where the swaps leave a miss and the level's settings give
# timing_eco_repair_rounds, a round of setup and hold repair on these
# parasitics: only the cells that repair adds or resizes move, only their
# nets are routed again, and the whole design is extracted again.
# Where the settings name hold_trim_ports, the hold cells on those inputs'
# failing paths are trimmed too (hold_trim.tcl). Then design repair mends
# slew and load: on the top of commit 36b1391 the hold repair of the second
# round put an HB1xp67 on the 310 um net from slice 3's re-check fault into
# the sequencer, whose pin then saw 461 ps of slew against its 319.
proc repair_round {} {
  global block route_args timing_eco_margin hold_margin flow_dir
  remove_fillers
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $timing_eco_margin
  repair_timing -hold -hold_margin $hold_margin
  set ::trim_rewired {}
  if {[info exists ::hold_trim_ports]} {
    set ::hold_trim_setup_goal $timing_eco_margin
    uplevel #0 [list source [file join $flow_dir hold_trim.tcl]]
  }
  repair_design
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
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
  set rerouted [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 1] eq [$inst getLocation]
        && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  # A hold cell taken out joins its two nets.
  foreach pins $::trim_rewired {
    foreach pin $pins {
      lassign [split $pin /] inst_name term_name
      set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
      if {$net ne "NULL"} {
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
  puts "timing ECO: repair added or resized [llength $changed] cells; [dict size $rerouted] nets routed again"
  rcx_parasitics
}

set swapped [swap_pass]
if {[info exists timing_eco_repair_rounds]} {
  for {set round 0} {$round < $timing_eco_repair_rounds} {incr round} {
    if {[worst_slack -max -corner slow] >= $timing_eco_margin} {
      break
    }
    repair_round
    lappend swapped {*}[swap_pass]
  }
  set drc [open $reports/route_drc.rpt]
  set router_violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
# Cells that a later repair took out are not listed.
set swapped [lsort -unique [lmap name $swapped {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]]
set eco_list [open $reports/timing_eco.txt w]
foreach name $swapped {
  puts $eco_list "$name [[[$block findInst $name] getMaster] getName]"
}
close $eco_list
write_stage 4_route

# The stage's own extraction of the final wires, which the views and the
# flat timing read, since the repair rounds add cells and nets
if {[info exists timing_eco_repair_rounds]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/4_route.spef
}

# The route stage's reports from the second extraction, and its summary's
# timing figures replaced by those of this extraction
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/route_hold.rpt
set figures [dict create]
set summary_file $reports/route_summary.txt
set handle [open $summary_file]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set figures [lindex $line 0] [lindex $line 1]
}
close $handle
dict set figures router_violations $router_violations
dict set figures setup_wns_ps [format %.1f [worst_slack -max -corner slow]]
dict set figures setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]
dict set figures hold_wns_slow_ps [format %.1f [worst_slack -min -corner slow]]
dict set figures hold_wns_fast_ps [format %.1f [worst_slack -min -corner fast]]
dict set figures timing_eco_cells [llength $swapped]
set handle [open $summary_file w]
dict for {key value} $figures {
  puts $handle "$key $value"
}
close $handle
puts "route after the timing ECO: [string trim [read [open $summary_file]]]"
