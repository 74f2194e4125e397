# Floorplan and scan targets of one level, on its placed DEF: utilization,
# keep-outs around macros, pin sides and order, macro orientation, scan
# chains and routing layers. Run in OpenROAD with LEVEL and DEF set; exits
# 1 if any rule fails.

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46} {
  read_lef $platform/lef/$master.lef
}
if {[info exists ::env(BLOCKS)]} {
  foreach master $::env(BLOCKS) {
    foreach folder $::env(BLOCK_VIEWS) {
      if {[file exists $folder/$master.lef]} {
        read_lef $folder/$master.lef
      }
    }
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc rule {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}
proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

# Expectations of each level: pin edges by port name, macro orientations,
# highest signal layer
switch $level {
  tl1_slice {
    set edges {
      north {scan_* clk rst_n dw_* tw_* inv_* lk_* rc_*}
      south {lane_*}
    }
    set orientations {fakeram7_64x256 {R0 MY} fakeram7_64x21 {R0 MY}}
    set top_layer M6
  }
  tl1_seq {
    set edges {
      north {scan_* clk rst_n rq_* issue_* lk_* inv_* sl_* fill_*}
      south {commit_* event_* stopped}
    }
    set orientations {fakeregfile_32x46 {R0 MY}}
    set top_layer M6
  }
  tl1_top {
    set edges {
      north {req_*}
      south {rsp_*}
      east {m_axi_* s_axil_* irq clk reg_clk_en rst_n reg_rst_n}
      west {scan_*}
    }
    set orientations {tl1_slice {R0 MY} tl1_seq {R0 MY}}
    set top_layer M7
    # partitions stand apart by channels of wires, without rows
    set channel_limit 12.0
  }
  default {
    error "check_floorplan: no rules for $level"
  }
}

# Utilization as the plan defines it: standard-cell area, taps and fillers
# aside, over the core area less the macros
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set slvt 0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
  incr counted
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
if {[info exists utilization_target]} {
  set target [expr {100 * $utilization_target}]
  rule utilization [expr {$utilization >= $target - 2 && $utilization <= $target + 8}] \
    [format "%.1f%% against a target of %.0f%% (from 2 points under to 8 over, for the buffers placement adds)" $utilization $target]
} else {
  puts [format "note  utilization: %.1f%%, no target at this level" $utilization]
}
if {$counted > 0} {
  set share [expr {100.0 * $slvt / $counted}]
  rule slvt_share [expr {$share <= 28}] [format "%.1f%% of %d cells are SLVT, at most 28%%" $share $counted]
}

# Macros: orientation, pins facing a channel, and every gap to another
# macro or the core edge either flush (under a row) or a full run of rows
set row_height 0.27
if {![info exists macro_halo]} {
  set macro_halo $partition_halo
}
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $inst]
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# Free distance from a macro's side to the nearest macro or core edge that
# faces it over some of its length
proc clearance {box side} {
  global boxes core_box
  lassign $box x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  switch $side {
    west {set gap [expr {$x0 - $cx0}]}
    east {set gap [expr {$cx1 - $x1}]}
    south {set gap [expr {$y0 - $cy0}]}
    north {set gap [expr {$cy1 - $y1}]}
  }
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$other eq $box} {
      continue
    }
    set overlap_y [expr {min($y1, $oy1) - max($y0, $oy0)}]
    set overlap_x [expr {min($x1, $ox1) - max($x0, $ox0)}]
    switch $side {
      west {if {$overlap_y > 0 && $ox1 <= $x0} {set gap [expr {min($gap, $x0 - $ox1)}]}}
      east {if {$overlap_y > 0 && $ox0 >= $x1} {set gap [expr {min($gap, $ox0 - $x1)}]}}
      south {if {$overlap_x > 0 && $oy1 <= $y0} {set gap [expr {min($gap, $y0 - $oy1)}]}}
      north {if {$overlap_x > 0 && $oy0 >= $y1} {set gap [expr {min($gap, $oy0 - $y1)}]}}
    }
  }
  return $gap
}

foreach box $boxes {
  set inst [lindex $box 4]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {[dict exists $orientations $master]} {
    rule "orientation $name" [expr {$orient in [dict get $orientations $master]}] "$master in $orient"
  }

  # Kit macros have all their pins on the west edge of the unturned cell.
  if {[string match fake* $master]} {
    set pin_side [expr {$orient eq "MY" ? "east" : "west"}]
    set channel [clearance $box $pin_side]
    rule "pins $name" [expr {$channel >= $min_row_run}] [format "pins face %.1f um of rows to the %s" $channel $pin_side]
  }

  # Beside a macro the rows need a full run for their taps; above and
  # below it they run the core's width, so a halo and a row will do.
  foreach side {west east south north} {
    set gap [clearance $box $side]
    if {$side in {west east}} {
      set least $min_row_run
    } else {
      set least [expr {$halo_y + $row_height}]
    }
    set ok [expr {$gap < $row_height || $gap >= $least}]
    if {[info exists channel_limit] && $gap <= $channel_limit} {
      set ok 1
    }
    if {!$ok} {
      rule "keep-out $name $side" 0 [format "%.2f um to the next macro or the core edge, neither flush nor %.2f um" $gap $least]
    }
  }
  if {[info exists channel_limit]} {
    set widest 0
    foreach side {west east} {
      set gap [clearance $box $side]
      if {$gap < $min_row_run} {
        set widest [expr {max($widest, $gap)}]
      }
    }
    rule "channels $name" [expr {$widest <= $channel_limit}] [format "channels beside it at most %.2f um, the limit %.0f" $widest $channel_limit]
  }
}
if {[llength $boxes] > 0} {
  set inside 0
  foreach inst $cells {
    set box [$inst getBBox]
    set cx0 [um [$box xMin]]
    set cy0 [um [$box yMin]]
    set cx1 [um [$box xMax]]
    set cy1 [um [$box yMax]]
    foreach macro $boxes {
      lassign $macro x0 y0 x1 y1
      if {$cx1 > $x0 - $halo_x && $cx0 < $x1 + $halo_x && $cy1 > $y0 - $halo_y && $cy0 < $y1 + $halo_y} {
        incr inside
        break
      }
    }
  }
  rule keep-outs [expr {$inside == 0}] "$inside cells inside a macro or its halo of $halo_x by $halo_y um"
}

# At the top, the slices east of the sequencer are mirrored, so that the
# lookup ports at the east end of every slice's north edge face it.
if {$level eq "tl1_top"} {
  set centre ""
  foreach box $boxes {
    if {[[[lindex $box 4] getMaster] getName] eq "tl1_seq"} {
      set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    }
  }
  foreach box $boxes {
    set inst [lindex $box 4]
    if {[[$inst getMaster] getName] ne "tl1_slice" || $centre eq ""} {
      continue
    }
    set east [expr {[lindex $box 0] > $centre}]
    set want [expr {$east ? "MY" : "R0"}]
    rule "facing [$inst getName]" [expr {[$inst getOrient] eq $want}] \
      "[$inst getOrient] [expr {$east ? "east" : "west"}] of the sequencer, where its lookup ports face it in $want"
  }
}

# Pins: each port on its edge; the top's north and south pins also in the
# order of the pin-order files
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $edge
        break
      }
    }
    if {$want ne ""} {
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set at ""
  if {[$box yMax] >= [$die yMax]} {set at north}
  if {[$box yMin] <= [$die yMin]} {set at south}
  if {[$box xMax] >= [$die xMax]} {set at east}
  if {[$box xMin] <= [$die xMin]} {set at west}
  if {$want eq "" || $at ne $want} {
    lappend wrong "$name on the $at edge, not $want"
  }
}
rule "pin sides" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] wrong, such as [lrange $wrong 0 4]" : "every port on its edge"}]

if {$level eq "tl1_top"} {
  foreach {edge file} {north north.pins south south.pins} {
    set order {}
    set stream [open $flow_dir/pin_order/$file]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
        continue
      }
      lappend order [lindex $line 1]
    }
    close $stream
    set previous -1
    set out_of_order {}
    foreach name $order {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        lappend out_of_order "$name missing"
        continue
      }
      set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
      if {$x <= $previous} {
        lappend out_of_order $name
      }
      set previous $x
    }
    rule "pin order $edge" [expr {[llength $out_of_order] == 0}] \
      [expr {[llength $out_of_order] ? "[llength $out_of_order] out of order, such as [lrange $out_of_order 0 4]" : "[llength $order] pins west to east as in $file"}]
  }
}

# Pin layers within the level's layers
set high {}
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_number && ![[$bterm getNet] isSpecial]} {
        lappend high [$bterm getName]
      }
    }
  }
}
rule "pin layers" [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "[llength $high] signal pins above $top_layer, such as [lrange $high 0 4]" : "signal pins on $top_layer or below"}]

# Routing layers: the flow's settings and any wires already drawn
set signal_high [lindex [split $signal_layers -] 1]
set clock_high [lindex [split $clock_layers -] 1]
rule "routing settings" [expr {$signal_high eq $top_layer && [[$tech findLayer $clock_high] getRoutingLevel] <= $top_number}] \
  "signals $signal_layers, clocks $clock_layers, highest allowed $top_layer"
set above 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_number} {
      incr above
      break
    }
  }
}
rule "wire layers" [expr {$above == 0}] "$above signal nets with wires above $top_layer"

# Scan chains: from each scan input through flops, joined QN to SI (through
# buffers or inverters that repair may have put in), to a scan output of
# the same level; every scan flop on one chain, no synchroniser flop on any
proc single_input_cell {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {incr inputs}
    if {[$iterm isOutputSignal]} {incr outputs}
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Next link of a chain from a net: the scan input of a flop or the scan
# output port, searched through the buffer trees that repair builds
proc chain_next {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }

    # A partition's chain goes in at its scan input and comes out at the
    # scan output of the same number.
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [regsub {^scan_in} $pin scan_out out_pin]} {
        set out [$inst findITerm $out_pin]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [single_input_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend chain_inputs $bterm
  }
}
set on_chain [dict create]
set chain_faults {}
set lengths {}
foreach input $chain_inputs {
  set net [$input getNet]
  set length 0
  set end ""
  set steps 0
  while {$net ne "NULL" && $net ne "" && $steps < 1000000} {
    incr steps
    set next [chain_next $net]
    if {$next eq {}} {
      break
    }
    lassign $next kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    set name [$item getName]
    if {[dict exists $on_chain $name]} {
      lappend chain_faults "[$input getName] meets $name twice"
      break
    }
    dict set on_chain $name 1
    if {[string match DFFASR* [[$item getMaster] getName]]} {
      lappend chain_faults "[$input getName] takes the synchroniser flop $name"
    }
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if {$end eq ""} {
    lappend chain_faults "[$input getName] ends after $length flops without a scan output"
  }
  lappend lengths $length
}
set off [expr {$scan_flops - [dict size $on_chain]}]
set lengths [lsearch -all -inline -not -exact $lengths 0]
rule "scan chains" [expr {[llength $chain_faults] == 0 && $off == 0 && [llength $chain_inputs] > 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] {; }] : "[llength $chain_inputs] chains, the level's own of [join $lengths {, }] flops, $off of $scan_flops scan flops off them"}]

# Scan enables: every scan flop's SE and every partition's scan_en is driven
# from the scan_en port through buffers, or an even number of inverters, so
# that holding scan_en low holds every scan multiplexer on its data input.
# The functional mode's setup exception on the scan ports rests on this rule
# and on the chain rule above.
proc enable_source {iterm} {
  set inversions 0
  set steps 0
  set net [$iterm getNet]
  while {$net ne "NULL" && $steps < 64} {
    incr steps
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list undriven $inversions]
    }
    set inst [$driver getInst]
    if {![single_input_cell $inst]} {
      return [list [$inst getName] $inversions]
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return [list unconnected $inversions]
}

set enable_pins 0
set enable_faults {}
foreach inst [$block getInsts] {
  set pin ""
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pin SE
  } elseif {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm scan_en] ne "NULL"} {
    set pin scan_en
  }
  if {$pin eq ""} {
    continue
  }
  incr enable_pins
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend enable_faults "[$inst getName] has no $pin"
    continue
  }
  lassign [enable_source $iterm] source inversions
  if {$source ne "scan_en" || $inversions % 2 != 0} {
    lappend enable_faults "[$inst getName]/$pin from $source with $inversions inversions"
  }
}
rule "scan enables" [expr {[llength $enable_faults] == 0 && $enable_pins > 0}] \
  [expr {[llength $enable_faults] ? [join [lrange $enable_faults 0 4] {; }] : "$enable_pins enable pins driven from scan_en"}]

puts "floorplan check of $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
