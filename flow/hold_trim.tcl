# Hold cells on the input paths of hold_trim_ports, and where a level's
# settings say hold_trim_paths on every failing path, made smaller where
# routing left them too much hold slack
#
# Hold repair before detailed routing puts delay cells on input paths
# against the estimated wires. On the extracted wires the same paths keep
# about 20 ps of hold slack at FF while they miss setup at SS: by up to 7 ps
# on the slice's fill-data inputs (sign-off run on the layout of commit
# 5846954), and by 11 ps with 29 ps of hold slack on the top's fill-port
# inputs. No later repair takes a hold cell out. Here each hold cell on a
# failing input path is swapped for a smaller one, or taken out, as long as
# the path keeps the hold slack below and gains setup. The caller places and
# routes what changed: the cells in trimmed, and the nets of the load pins
# in trim_rewired.

# hold slack kept at FF: the 4 to 6 ps that flat timing reads worse, and a
# little for the new extraction
set trim_hold_keep 7
set trim_setup_goal $hold_trim_setup_goal
set trim_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

proc hold_cell_size {master} {
  global trim_sizes
  if {[regexp {^(HB[1-4]xp67)_ASAP7_75t_(L|SL)$} $master -> size flavour]} {
    return [list [lsearch $trim_sizes $size] $flavour]
  }
  return {}
}

# Hold cells in a chain of single-load buffers that ends at the given pin,
# the port buffer among them
proc hold_chain {pin_name} {
  global block
  set chain {}
  lassign [split $pin_name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(HB|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    if {[hold_cell_size [[$driver getMaster] getName]] ne ""} {
      lappend chain $driver
    }
    set iterm [$driver findITerm A]
  }
  return $chain
}

# Takes a hold cell out and returns its load pins and its place
proc remove_hold_cell {inst} {
  global block
  set micron [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set box [$inst getBBox]
  set location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
  set name [$inst getName]
  if {$name eq ""} {
    error "hold trim: a hold cell without a name"
  }
  remove_buffers [get_cells $name]

  # Repair keeps a buffer that drives a port buffer or is held.
  if {[$block findInst $name] ne "NULL"} {
    return {}
  }
  return [list $loads $location]
}

set ports [get_ports -quiet $hold_trim_ports]
set trimmed {}
set trim_rewired {}
set removed 0
foreach path_end [find_timing_paths -from $ports -path_delay max -slack_max $trim_setup_goal \
    -group_path_count 1000 -endpoint_path_count 1] {
  set end_pin [get_full_name [$path_end pin]]
  set chain [hold_chain $end_pin]
  set setup [get_property [get_pins $end_pin] slack_max]
  set hold [get_property [get_pins $end_pin] slack_min]
  set start "$setup $hold"

  # Largest cells first, one size down at a time, each swap kept only if
  # hold stays above its floor
  set changed 1
  while {$changed && $setup < $trim_setup_goal} {
    set changed 0
    foreach inst [lsort -command {apply {{a b} {
        expr {[lindex [hold_cell_size [[$b getMaster] getName]] 0] - [lindex [hold_cell_size [[$a getMaster] getName]] 0]}
      }}} $chain] {
      set master [[$inst getMaster] getName]
      lassign [hold_cell_size $master] size flavour
      if {$size == 0} {
        # The smallest hold cell can only go. It is taken out if the path
        # keeps its hold floor without it, and put back at its place if not.
        lassign [remove_hold_cell $inst] loads location
        if {$loads eq ""} {
          continue
        }
        set new_setup [get_property [get_pins $end_pin] slack_max]
        set new_hold [get_property [get_pins $end_pin] slack_min]
        if {$new_hold < $trim_hold_keep || $new_setup <= $setup} {
          set back [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location $location \
            -buffer_name hold_trim -net_name hold_trim_net]
          lappend trimmed [$block findInst [get_full_name $back]]
          continue
        }
        lappend trim_rewired $loads
        set chain [lsearch -all -inline -not -exact $chain $inst]
        set setup $new_setup
        set hold $new_hold
        incr removed
        set changed 1
        break
      }
      set smaller [lindex $trim_sizes [expr {$size - 1}]]_ASAP7_75t_$flavour
      replace_cell [$inst getName] $smaller
      set new_setup [get_property [get_pins $end_pin] slack_max]
      set new_hold [get_property [get_pins $end_pin] slack_min]
      if {$new_hold < $trim_hold_keep || $new_setup <= $setup} {
        replace_cell [$inst getName] $master
        continue
      }
      set setup $new_setup
      set hold $new_hold
      lappend trimmed $inst
      set changed 1
      break
    }
  }
  puts [format "hold trim: %s setup %.1f hold %.1f, now setup %.1f hold %.1f" $end_pin {*}$start $setup $hold]
}
puts "hold trim: [llength [lsort -unique $trimmed]] cells made smaller or put back, $removed taken out"

# Where the settings ask for it, hold cells anywhere on any failing path.
# On the top of commit b0a9681 the request port's compare had hold cells
# before its last gate, and a fill-unit register had two HB4xp67 (169 ps)
# on a path that missed setup by 4.8 ps with 56 ps of hold slack at FF.
# A cell is judged by the hold slack through its output, which covers
# every endpoint behind it.
proc hold_cells_on_path {path_end} {
  global block
  set cells {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [hold_cell_size [[$inst getMaster] getName]] ne ""} {
      lappend cells $inst
    }
  }
  return $cells
}

proc least_hold {pins} {
  set least 1e30
  foreach pin $pins {
    set least [expr {min($least, [get_property $pin slack_min])}]
  }
  return $least
}

set path_trimmed 0
set path_removed 0
if {[info exists hold_trim_paths] && $hold_trim_paths} {
  # The paths are found again for each endpoint, since a trim before may
  # have taken out a cell of a path found earlier.
  set ends [lmap path_end [find_timing_paths -path_delay max -slack_max $trim_setup_goal \
      -group_path_count 100000 -endpoint_path_count 1] {$path_end pin}]
  foreach end $ends {
    set path_end [lindex [find_timing_paths -path_delay max -to $end] 0]
    if {$path_end eq ""} {
      continue
    }
    set setup [get_property $end slack_max]
    set start $setup
    set chain [hold_cells_on_path $path_end]
    set changed 1
    while {$changed && $setup < $trim_setup_goal} {
      set changed 0
      foreach inst [lsort -command {apply {{a b} {
          expr {[lindex [hold_cell_size [[$b getMaster] getName]] 0] - [lindex [hold_cell_size [[$a getMaster] getName]] 0]}
        }}} $chain] {
        set master [[$inst getMaster] getName]
        lassign [hold_cell_size $master] size flavour
        if {$size == 0} {
          lassign [remove_hold_cell $inst] loads location
          if {$loads eq ""} {
            continue
          }
          set new_setup [get_property $end slack_max]
          if {[least_hold [get_pins $loads]] < $trim_hold_keep || $new_setup <= $setup} {
            set back [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location $location \
              -buffer_name hold_trim -net_name hold_trim_net]
            lappend trimmed [$block findInst [get_full_name $back]]
            set chain [lsearch -all -inline -not -exact $chain $inst]
            continue
          }
          lappend trim_rewired $loads
          set chain [lsearch -all -inline -not -exact $chain $inst]
          set setup $new_setup
          incr path_removed
          set changed 1
          break
        }
        replace_cell [$inst getName] [lindex $trim_sizes [expr {$size - 1}]]_ASAP7_75t_$flavour
        set new_setup [get_property $end slack_max]
        if {[least_hold [get_pins [$inst getName]/Y]] < $trim_hold_keep || $new_setup <= $setup} {
          replace_cell [$inst getName] $master
          continue
        }
        set setup $new_setup
        lappend trimmed $inst
        incr path_trimmed
        set changed 1
        break
      }
    }
    if {$setup != $start} {
      puts [format "hold trim: %s setup %.1f, now %.1f" [get_full_name $end] $start $setup]
    }
  }
  puts "hold trim on failing paths: $path_trimmed cells made smaller, $path_removed taken out"
}

# Input paths left under the hold floor: their hold cells grow, or one is
# put in before the register, while setup keeps its margin.
set grown 0
set grown_cells 0
foreach path_end [find_timing_paths -from $ports -path_delay min -slack_max $trim_hold_keep \
    -group_path_count 1000 -endpoint_path_count 1] {
  set end_pin [get_full_name [$path_end pin]]
  set setup [get_property [get_pins $end_pin] slack_max]
  set hold [get_property [get_pins $end_pin] slack_min]
  set start "$setup $hold"
  set added {}
  while {$hold < $trim_hold_keep} {
    set step 0
    foreach inst [hold_chain $end_pin] {
      set master [[$inst getMaster] getName]
      lassign [hold_cell_size $master] size flavour
      if {$size >= [llength $trim_sizes] - 1} {
        continue
      }
      replace_cell [$inst getName] [lindex $trim_sizes [expr {$size + 1}]]_ASAP7_75t_$flavour
      set new_setup [get_property [get_pins $end_pin] slack_max]
      set new_hold [get_property [get_pins $end_pin] slack_min]
      if {$new_setup < $trim_setup_goal || $new_hold <= $hold} {
        replace_cell [$inst getName] $master
        continue
      }
      lappend trimmed $inst
      set setup $new_setup
      set hold $new_hold
      set step 1
      break
    }
    if {!$step && [llength $added] < 2 && $grown_cells < 100} {
      if {[catch {insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $end_pin] \
          -buffer_name hold_grow -net_name hold_grow_net} cell]} {
        puts "hold grow: no cell put in before $end_pin: $cell"
        break
      }
      incr grown_cells
      set inst [$block findInst [get_full_name $cell]]
      set new_setup [get_property [get_pins $end_pin] slack_max]
      set new_hold [get_property [get_pins $end_pin] slack_min]
      if {$new_setup < $trim_setup_goal || $new_hold <= $hold} {
        remove_buffers [get_cells [$inst getName]]
        lappend trim_rewired [list $end_pin]
        break
      }
      lappend added $inst
      lappend trimmed $inst
      set setup $new_setup
      set hold $new_hold
      set step 1
    }
    if {!$step} {
      break
    }
  }
  incr grown
  puts [format "hold grow: %s setup %.1f hold %.1f, now setup %.1f hold %.1f" $end_pin {*}$start $setup $hold]
}
puts "hold grow: $grown input paths under $trim_hold_keep ps looked at"
set trimmed [lsort -unique $trimmed]
