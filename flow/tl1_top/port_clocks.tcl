# Top: the clk registers on port paths brought near their mean arrival, on
# the routed database
#
# The specification's limit on port skew holds every register on a port
# path within 5% of the period of the mean clock arrival of those
# registers. The tree builder balances on its own model of the wires. On
# the layout of commit 946129d the register tree's branch to the south-east
# part of the response register (x 700 to 830 um) came out about 50 ps
# later than the mean once routed (sign-off read 50.9 ps against 35.5 ps).
# The branch's buffer in the east region drove one sink in the north band
# and one in the south band under slice 3; the router shared one trunk
# through the north band, so the south sink got 250 um of wire for a
# distance of 130 um, and 86 ps where a direct wire takes about 40.
#
# Such a hop is found by its wire delay: on the branches of the port
# registers that come later than the tolerance after the mean, a hop
# between two clock buffers whose wire delay exceeds what the tree's usual
# delay a micron gives for its distance by more than port_clock_detour ps.
# The sink of such a hop gets a buffer of its own, of the driver's kind and
# beside it, so that its net has two pins and routes straight. The round is
# routed and extracted by the caller's measure proc, and taken back if the
# port registers' spread did not come down.

proc port_clock_pins {clock_name} {
  global block
  set skip {^(clk|rst_n|reg_rst_n|reg_clk_en|scan_en|scan_in\[[0-9]+\])$}
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp $skip [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_out} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set cells [concat [get_fanin -to $outputs -startpoints_only -only_cells] \
                    [get_fanout -from $inputs -endpoints_only -only_cells]]
  set pins [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set pin [get_pins $name/CLK]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks eq [list $clock_name]} {
      dict set pins $name $pin
    }
  }
  return [dict values $pins]
}

proc is_clock_buffer {inst} {
  return [expr {$inst ne "NULL" && [regexp {^BUF} [[$inst getMaster] getName]]}]
}

# The buffer that drives an instance's input pin, or NULL
proc driving_buffer {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
    return NULL
  }
  return [$driver getInst]
}

proc inst_centre {inst} {
  global block
  set box [$inst getBBox]
  set micron [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc hop_distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Wire delay of the hop from a buffer to the buffer it drives, in ps, or
# an empty string where either pin has no arrival (a buffer off the tree)
proc hop_wire_delay {driver sink} {
  set out [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
  set in [get_property [get_pins [$sink getName]/A] arrival_max_rise]
  if {![finite_time $out] || ![finite_time $in]} {
    return ""
  }
  return [expr {$in - $out}]
}

proc finite_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc port_clock_spread {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![finite_time $arrival]} {
      error "port clocks: [get_full_name $pin] has no clock arrival"
    }
    lappend arrivals $arrival
  }
  set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
  return [list $mean $spread]
}

proc balance_port_clocks {clock_name measure} {
  global block port_clock_tolerance port_clock_detour port_clock_rounds
  set pins [port_clock_pins $clock_name]
  if {[llength $pins] == 0} {
    error "port clocks: no $clock_name registers on port paths"
  }
  lassign [port_clock_spread $pins] mean spread
  puts [format "port clocks: %d %s registers on port paths, mean %.1f ps, spread %.1f ps" [llength $pins] $clock_name $mean $spread]
  for {set round 0} {$round < $port_clock_rounds} {incr round} {
    if {$spread <= $port_clock_tolerance} {
      break
    }
    # The branches of the late port registers, as chains of buffer hops
    set leaves [dict create]
    foreach pin $pins {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set leaf [driving_buffer $inst CLK]
      if {$leaf ne "NULL"} {
        dict lappend leaves [$leaf getName] [get_property $pin arrival_max_rise]
      }
    }
    set hops [dict create]
    dict for {name arrivals} $leaves {
      set late [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $mean}]
      if {$late <= $port_clock_tolerance} {
        continue
      }
      set sink [$block findInst $name]
      while {1} {
        set driver [driving_buffer $sink A]
        if {$driver eq "NULL"} {
          break
        }
        dict set hops "[$driver getName] [$sink getName]" [list $driver $sink]
        set sink $driver
      }
    }
    if {[dict size $hops] == 0} {
      break
    }
    # The tree's usual wire delay a micron: the median over every hop
    # between two clock buffers longer than 20 um
    set rates {}
    foreach inst [$block getInsts] {
      set driver [expr {[is_clock_buffer $inst] ? [driving_buffer $inst A] : "NULL"}]
      if {$driver ne "NULL"} {
        set distance [hop_distance $driver $inst]
        set delay [hop_wire_delay $driver $inst]
        if {$distance > 20.0 && $delay ne ""} {
          lappend rates [expr {$delay / $distance}]
        }
      }
    }
    if {[llength $rates] == 0} {
      error "port clocks: no hop between two clock buffers has a wire delay"
    }
    set rates [lsort -real $rates]
    set rate [lindex $rates [expr {[llength $rates] / 2}]]
    set detours {}
    dict for {key hop} $hops {
      lassign $hop driver sink
      set delay [hop_wire_delay $driver $sink]
      if {$delay eq ""} {
        continue
      }
      set excess [expr {$delay - $rate * [hop_distance $driver $sink]}]
      if {$excess > $port_clock_detour} {
        lappend detours [list $driver $sink $excess]
      }
    }
    if {[llength $detours] == 0} {
      puts [format "port clocks: no hop on a late branch takes over %.1f ps more than %.3f ps a micron" $port_clock_detour $rate]
      break
    }
    set added {}
    foreach detour $detours {
      lassign $detour driver sink excess
      lassign [inst_centre $driver] x y
      puts [format "port clocks: %s to %s takes %.1f ps more than its %.0f um need; the sink gets a buffer of its own" \
        [$driver getName] [$sink getName] $excess [hop_distance $driver $sink]]
      set old_net [[$sink findITerm A] getNet]
      set buffer [insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins [$sink getName]/A] \
        -location [list $x $y] -buffer_name port_clock -net_name port_clock]
      set buffer_inst [$block findInst [get_full_name $buffer]]
      lappend added [list $buffer_inst $sink $old_net]
    }
    place_port_clock_buffers [lmap entry $added {lindex $entry 0}]
    foreach entry $added {
      lassign $entry buffer_inst sink old_net
      touch_clock_net $old_net
      touch_clock_net [[$buffer_inst findITerm Y] getNet]
    }
    $measure
    lassign [port_clock_spread $pins] new_mean new_spread
    puts [format "port clocks, round %d: %d sinks with a buffer of their own, mean %.1f ps, spread %.1f to %.1f ps" \
      [expr {$round + 1}] [llength $added] $new_mean $spread $new_spread]
    if {$new_spread >= $spread} {
      foreach entry $added {
        lassign $entry buffer_inst sink old_net
        set new_net [[$buffer_inst findITerm Y] getNet]
        [$sink findITerm A] disconnect
        [$sink findITerm A] connect $old_net
        odb::dbInst_destroy $buffer_inst
        odb::dbNet_destroy $new_net
        touch_clock_net $old_net
      }
      $measure
      puts "port clocks, round [expr {$round + 1}]: taken back"
      break
    }
    set mean $new_mean
    set spread $new_spread
  }
}

# New buffers on free sites near their places: fill cells within 6 um are
# taken out and every other cell is held, so that only the new ones move.
proc place_port_clock_buffers {buffers} {
  global block
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {round(6.0 * $micron)}]
  foreach inst $buffers {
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
    if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement 10
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# A net whose loads changed loses its wires, so that the router lays it
# again
proc touch_clock_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
