# Steps that every ECO script shares: the base's routed database, new cells
# beside the logic they join, routing of the touched nets, extraction

# The port budgets count from the register nearest the routed clock's mean
# arrival, as in the route stage, so the constraints are read again once the
# base's parasitics are in.
set corners {slow fast}
set from_db $::env(BASE_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common.tcl]
set reports $results/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
foreach corner $corners {
  read_spef -corner $corner [file rootname $from_db].spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The global router follows the edits from before the first one, so that
# every new net gets guides. Started after them, it saw only the destroyed
# wires, and the detailed router searched the whole die for each new net
# (the top's override nets, 700 um long, held it for minutes each).
global_route -start_incremental

set micron [$block getDbUnitsPerMicron]
set eco_cells {}
set eco_nets {}
set base_instances [llength [$block getInsts]]

# Places of the base's cells, fill and taps left out, to count those that move
set base_places [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    dict set base_places [$inst getName] [$inst getLocation]
  }
}

proc moved_cells {} {
  global block base_places
  set moved 0
  dict for {name place} $base_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $place} {
      incr moved
    }
  }
  return $moved
}

# Registers by their RTL name, as synthesis wrote them (name$_DFF_P_ and
# the like, brackets escaped)
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] -> register]} {
    dict set registers [string map {\\ {}} $register] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $registers $name]
}

proc register_output {name} {
  set inst [register $name]
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: register $name drives no net"
}

# A new net, named for the cell that drives it with "_net" added, since a
# netlist reader refuses a net and a cell of one name. A port's net keeps
# the port's name (an empty suffix).
proc new_net {name {suffix _net}} {
  global block eco_nets
  set name $name$suffix
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  set net [odb::dbNet_create $block $name]
  lappend eco_nets $net
  return $net
}

proc touched_net {net} {
  global eco_nets
  if {[lsearch -exact $eco_nets $net] < 0} {
    lappend eco_nets $net
  }
}

# A new cell with its pins given as {pin net ...}, placed at the location
# of an existing instance; legalization moves it to the nearest free site.
proc new_cell {name master_name pins beside} {
  global block eco_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touched_net $net
  }
  $inst setLocation {*}[$beside getLocation]
  $inst setPlacementStatus PLACED
  lappend eco_cells $inst
  return $inst
}

# Moves a pin of an existing cell onto another net.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  touched_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touched_net $net
}

# The new cells go to free sites near their places. Fill cells within 6 um
# of each are taken out first, and every other cell is locked, so that only
# the new cells move. A flop may have to go that far in a full sequencer.
proc legalize_new_cells {} {
  global block micron eco_cells
  set reach [expr {round(6.0 * $micron)}]
  foreach inst $eco_cells {
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
      if {![[$other getMaster] isFiller]} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach
          && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
        odb::dbInst_destroy $other
      }
    }
  }

  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement 10
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Global and detailed routing of the new and touched nets only: their old
# wires go, the rest of the routing stays as it is.
proc route_touched_nets {} {
  global eco_nets signal_layers reports
  foreach net $eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set top_layer [lindex [split $signal_layers -] 1]
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
  filler_placement {FILLER* DECAP*}
  global_connect
  check_placement
}

proc extract_and_time {stage} {
  global results platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$stage.spef
  foreach corner $corners {
    read_spef -corner $corner $results/$stage.spef
  }
}

# Worst setup slack at the slow corner and hold slack at the fast one, in
# ps, of paths through the given nets
proc touched_slack {nets} {
  set setup [worst_slack_through max slow $nets]
  set hold [worst_slack_through min fast $nets]
  return [list $setup $hold]
}

proc worst_slack_through {kind corner nets} {
  set worst ""
  foreach path [find_timing_paths -through $nets -path_delay $kind -corner $corner -group_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no $kind path through $nets"
  }
  return [format %.1f [sta::time_sta_ui $worst]]
}

# A new scan flop on the clock leaf and scan enable of a register beside it,
# put into that register's chain just ahead of it
proc new_register {name output_name d_net beside} {
  set output [new_net $output_name]
  set flop [new_cell $name SDFHx1_ASAP7_75t_L [list \
    CLK [[$beside findITerm CLK] getNet] SE [[$beside findITerm SE] getNet] \
    SI [[$beside findITerm SI] getNet] D $d_net QN $output] $beside]
  reconnect $beside SI $output
  return $flop
}

# A new output port with its pin on the given layer and edge, at the free
# track nearest the given distance along the edge
proc new_output_port {name net layer edge along} {
  global block micron
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set offset [lindex $tracks 0]
  set place [expr {$offset + round((round($along * $micron) - $offset) / double($pitch)) * $pitch}]
  set die [$block getDieArea]
  switch $edge {
    north {set location [list [expr {$place / double($micron)}] [expr {[$die yMax] / double($micron)}]]}
    south {set location [list [expr {$place / double($micron)}] [expr {[$die yMin] / double($micron)}]]}
    east {set location [list [expr {[$die xMax] / double($micron)}] [expr {$place / double($micron)}]]}
    west {set location [list [expr {[$die xMin] / double($micron)}] [expr {$place / double($micron)}]]}
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  touched_net $net
  return $bterm
}

# Centre of a port's pin, in um along its edge
proc port_along {name edge} {
  global block micron
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$edge in {north south}} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# Setup slack through the given nets under a margin (ps) is mended by
# swapping the logic on the worst path to its SLVT twins, a round a path,
# up to the given count of rounds.
# The twins have the same footprint and pins, so the routing and the
# extraction stay as they are. Registers and clock cells keep their flavour.
proc speed_up_through {nets rounds margin} {
  global block
  set swapped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set path_end [lindex [find_timing_paths -through $nets -path_delay max -corner slow -group_path_count 1] 0]
    if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= $margin} {
      break
    }
    set changed 0
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [lsearch -exact $swapped $inst] >= 0} {
        continue
      }
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      set twin [[ord::get_db] findMaster [regsub {_L$} [$master getName] _SL]]
      if {$clock_cell || $twin eq "NULL" || $twin eq $master} {
        continue
      }
      $inst swapMaster $twin
      lappend swapped $inst
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  return [lmap inst $swapped {$inst getName}]
}
