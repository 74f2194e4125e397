# Stitch the scan flops into the level's chains by location, after the
# first global placement. The flops are cut into as many vertical stripes
# as there are chains, with equal counts; each chain runs south through the
# west half of its stripe and back north through the east half. Within a
# half it snakes across bands of four rows.
#
# Each chain starts at the flop nearest its scan input and ends at the flop
# nearest its scan output, because the partitions time their scan ports in
# the functional mode against the ports' budgets. The top holds its scan
# ports without a setup check there, while every hop into SI is timed, so
# there ($scan_ends_in_stripe) a chain's ends are the flops of its own
# stripe nearest its pins and only the port's own wire is long.

set micron [$block getDbUnitsPerMicron]
set band [expr {round(1.08 * $micron)}]
# The level's own chains: at the top, the chains of the partitions pass
# through its scan ports to the partitions' scan pins, possibly behind
# buffers that placement put in, and are left as they are.
proc reaches_block {bterm forward} {
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] && [string match scan_* [[$iterm getMTerm] getName]]} {
        return 1
      }
      if {!$forward && [$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
      if {$forward && [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return 0
}
set chain_inputs {}
set chain_outputs {}
foreach input [bus_ports scan_in] output [bus_ports scan_out] {
  if {![reaches_block [$block findBTerm $input] 1] && ![reaches_block [$block findBTerm $output] 0]} {
    lappend chain_inputs $input
    lappend chain_outputs $output
  }
}
set chain_count [llength $chain_inputs]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set location [$inst getLocation]
    lappend flops [list [lindex $location 0] [lindex $location 1] $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
  error "scan stitch: $flop_count scan flops for $chain_count chains"
}

# Order within a half stripe: bands of rows from north to south, or back,
# each crossed west to east and east to west in turn
proc snake_order {points southward} {
  global band
  set bands [dict create]
  foreach point $points {
    dict lappend bands [expr {[lindex $point 1] / $band}] $point
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$southward} {
    set keys [lreverse $keys]
  }
  set result {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend result {*}$row
    set eastward [expr {!$eastward}]
  }
  return $result
}

# Take the port's net off its present driver, a tie or a buffer from the
# synthesized netlist, and remove what then drives nothing.
proc free_output {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    set inputs {}
    set loaded 0
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net isSpecial]} {
        continue
      }
      if {[$other isOutputSignal]} {
        set loaded 1
      } else {
        lappend inputs $other_net
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        set load_count 0
        foreach load [$input getITerms] {
          if {![$load isOutputSignal]} {
            incr load_count
          }
        }
        if {$load_count == 0 && [llength [$input getBTerms]] == 0} {
          foreach driver [$input getITerms] {
            odb::dbInst_destroy [$driver getInst]
          }
          odb::dbNet_destroy $input
        }
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# The flop nearest a pin, taken out of the pool
proc take_nearest {port {pool_name pool}} {
  global block
  upvar #0 $pool_name pool
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach point $pool {
    set distance [expr {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set point [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return $point
}

set pool $flops
set chain_ends {}
if {![info exists scan_ends_in_stripe] || !$scan_ends_in_stripe} {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [take_nearest [lindex $chain_outputs $chain]]
    set start [take_nearest [lindex $chain_inputs $chain]]
    lappend chain_ends [list $start $end]
  }
}

set by_x [lsort -integer -index 0 $pool]
set pool_count [llength $pool]
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $pool_count / $chain_count}]
  set last [expr {($chain + 1) * $pool_count / $chain_count - 1}]
  set stripe [lrange $by_x $first $last]
  if {[info exists scan_ends_in_stripe] && $scan_ends_in_stripe} {
    set end [take_nearest [lindex $chain_outputs $chain] stripe]
    set start [take_nearest [lindex $chain_inputs $chain] stripe]
    lappend chain_ends [list $start $end]
  }
  set middle [expr {[llength $stripe] / 2}]
  lassign [lindex $chain_ends $chain] start end
  set order [concat [list $start] \
    [snake_order [lrange $stripe 0 [expr {$middle - 1}]] 1] \
    [snake_order [lrange $stripe $middle end] 0] \
    [list $end]]

  # Scan input port to the first flop, each flop to the next, the last to the output port
  set input [$block findBTerm [lindex $chain_inputs $chain]]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }
  foreach point $order {
    set inst [lindex $point 2]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set output [$block findBTerm [lindex $chain_outputs $chain]]
  free_output $output
  $output connect $net
  lappend chain_lengths [llength $order]
}
puts "scan stitch: $flop_count flops in $chain_count chains of [join $chain_lengths {, }]"
