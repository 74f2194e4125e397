# Slice routing: the common stage, then the lost port buffer put back,
# smaller hold cells on the input paths, and the scan enable's nets
# repaired once more

source [file join [file dirname [info script]] .. route.tcl]

remove_fillers
global_route -start_incremental

# Input ports that switch and meet logic with no buffer get one again at
# the pin.
# Timing-driven placement buffers a port net now and then, the port
# buffering after it then passes over that port, and later repair took
# that buffer out (dw_valid, layout of commit 5846954).
set micron [$block getDbUnitsPerMicron]
set restored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] in {0 1}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$box xCenter]) / $micron}] [expr {double([$box yCenter]) / $micron}]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location $location \
    -buffer_name port_buffer -net_name port_net]
  set inst [$block findInst [get_full_name $buffer]]
  set_dont_touch [get_cells [$inst getName]]
  lappend restored $inst
  puts "route: port buffer [$inst getName] put back on [$bterm getName]"
}

set hold_trim_ports {dw_* tw_* lk_* inv_*}
set hold_trim_setup_goal $setup_margin
source [file join [file dirname [info script]] .. hold_trim.tcl]

# Only the new and swapped cells move, and only their nets are routed again.
set changed [concat $restored $trimmed]
if {[llength $changed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
# A hold cell taken out joins its two nets, which are routed again.
foreach pins $trim_rewired {
  foreach pin $pins {
    lassign [split $pin /] inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $changed] || [llength $trim_rewired]} {
  detailed_route {*}$route_args
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/4_route.spef
foreach corner $corners {
  read_spef -corner $corner $results/4_route.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. tl1_top scan_enable.tcl]

# The scan enable's step repairs every net, and the route after it can
# lengthen another one past its limit (a half-select net of lane 0 at 323 ps
# in sign-off on the layout of commit b6ba454). Running that repair again
# put slow buffers on a lane path (-29.7 ps), so each such net gets one
# buffer halfway along instead.
source [file join [file dirname [info script]] slew_fix.tcl]

# The last setup misses on sign-off's extraction (timing_eco.tcl)
source [file join [file dirname [info script]] .. timing_eco.tcl]
