# Hold cells on the input paths made smaller where routing left them too
# much hold slack
#
# Hold repair at global routing puts delay cells on the fill-data inputs
# against the estimated wires. On the extracted wires the same paths keep
# about 20 ps of hold slack at FF while they miss setup at SS by up to 7 ps
# (sign-off run on the layout of commit 5846954), and no later repair takes
# a hold cell out. Here each hold cell on a failing input path is swapped
# for a smaller one as long as the path keeps the hold slack below. The
# swaps keep every net, so the extracted wires still hold for timing.

# hold slack kept at FF: the 4 to 6 ps that flat timing reads worse, and a
# little for the new extraction
set trim_hold_keep 7
set trim_setup_goal $setup_margin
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

set ports [get_ports -quiet {dw_* tw_* lk_* inv_*}]
set trimmed {}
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
        continue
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
set trimmed [lsort -unique $trimmed]
puts "hold trim: [llength $trimmed] cells made smaller"
