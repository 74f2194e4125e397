# Kit, libraries, the level's design and its constraints, for every stage

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $results
source $flow_dir/$level/settings.tcl

# Steps that only the place-and-route tool in use has stand in its own
# folder, one file a step; a step without a file has none.
proc tool_hook {step} {
  if {[info exists ::env(TOOL_HOOKS)] && [file exists $::env(TOOL_HOOKS)/$step.tcl]} {
    uplevel #0 [list source $::env(TOOL_HOOKS)/$step.tcl]
  }
}

# Cells and macros
set cell_flavours {L SL}
set macro_masters {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46}
set block_masters {}
if {[info exists ::env(BLOCKS)]} {
  set block_masters $::env(BLOCKS)
}

# A partition's view, from the folders that hold them
proc block_view {file} {
  foreach folder $::env(BLOCK_VIEWS) {
    if {[file exists $folder/$file]} {
      return $folder/$file
    }
  }
  error "no partition view $file in $::env(BLOCK_VIEWS)"
}

# Corners: the slow one alone until the clock tree, then fast as well for hold
if {![info exists corners]} {
  set corners {slow}
}
set corner_tag [dict create slow SS typical TT fast FF]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

proc read_corner_libraries {corner} {
  global platform cell_flavours macro_masters block_masters corner_tag corners
  set tag [dict get $corner_tag $corner]
  set files {}
  foreach flavour $cell_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_2*.lib.gz]]
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }

  # The macros have one typical view, which serves every corner.
  foreach master $macro_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  foreach master $block_masters {
    lappend files [block_view ${master}_$corner.lib]
  }

  foreach file $files {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}

foreach corner $corners {
  read_corner_libraries $corner
}

# Design: the previous stage's database, or the netlist at the floorplan
if {[info exists from_db]} {
  read_db $from_db
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach master $block_masters {
    read_lef [block_view $master.lef]
  }
  read_verilog $::env(NETLIST)
  link_design $level
}
set block [ord::get_db_block]

read_sdc $::env(SDC)
source $platform/setRC.tcl

# Cells that no step may add: fractional drives, clock gates and the flops
# without QN. The delay cells among the fractional drives stay free, so that
# hold repair can add a few picoseconds where a buffer would add thirty.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_*}

# Options that the place-and-route tool in use adds to design repair
set repair_design_args {}

tool_hook after_read

# Scan twin of a plain flop, or nothing for cells that have none
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master_name -> edge drive flavour]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# Standard-cell area of the netlist as it will be placed, every plain flop
# counted as its scan twin, and the area of the macros or blocks
proc netlist_areas {block} {
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set micron [$block getDbUnitsPerMicron]
  return [list [expr {$area / ($micron * $micron)}] [expr {$macro_area / ($micron * $micron)}]]
}

# Standard-cell area, taps and fillers left out, macros and blocks apart
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set micron [$block getDbUnitsPerMicron]
  return [expr {$area / ($micron * $micron)}]
}

# Ports of a bus in index order, or the scalar port of that name
proc bus_ports {base} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    set prefix "$base\["
    if {[string first $prefix $name] == 0 && [string index $name end] eq "\]"} {
      lappend bits [list [string range $name [string length $prefix] end-1] $name]
    }
  }
  if {$bits eq {}} {
    error "no port $base"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Pins of the given ports in order along one die edge (north, south, east
# or west), spread evenly between two distances from the edge's start (its
# west or south end). Where several layers are given, the pins take them in
# turn; each pin is put on a track of its layer.
proc spread_pins {ports edge from to layers} {
  global block
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge eq "north" || $edge eq "south"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $micron}]
    if {$step * [llength $layers] < 2 * $pitch} {
      error "spread_pins: $count pins do not fit between $from and $to um on $layers"
    }
    dict set first $layer [lindex $tracks 0]
    dict set pitches $layer [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  }
  if {$edge eq "north" || $edge eq "south"} {
    set start [$die xMin]
  } else {
    set start [$die yMin]
  }

  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set track_pitch [dict get $pitches $layer]
    set along [expr {$start + round(($from + ($index + 0.5) * $step) * $micron)}]
    set along [expr {[dict get $first $layer] + round(double($along - [dict get $first $layer]) / $track_pitch) * $track_pitch}]
    set along [expr {double($along) / $micron}]
    switch $edge {
      north {set location [list $along [expr {double([$die yMax]) / $micron}]]}
      south {set location [list $along [expr {double([$die yMin]) / $micron}]]}
      east {set location [list [expr {double([$die xMax]) / $micron}] $along]}
      west {set location [list [expr {double([$die xMin]) / $micron}] $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Every port placed, supply ports aside
proc check_pins_placed {} {
  global block
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      error "pins: [$bterm getName] has no place"
    }
  }
}

proc write_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}
