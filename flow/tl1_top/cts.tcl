# Top clock tree: the common stage with the register clock's far leaves
# taken off the gated tree while it is built

set corners {slow fast}
set from_db $::env(RESULTS)/2_place.odb
source [file join [file dirname [info script]] .. common.tcl]
set reports $results/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set micron [$block getDbUnitsPerMicron]
proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# The register clock's gate stays where placement put it, by its phase
# pin, because the repaired wire to it costs about 0.7 ps a micron against
# 0.5 in a clock branch. A stronger SLVT twin drives the gated tree with
# less delay and has less setup on its enable.
set gate [$block findInst u_reg_clk_gate.u_cell]
replace_cell $gate $reg_clk_gate_cell
detailed_placement
$gate setPlacementStatus FIRM

# The request port's register-clock flops stand in the request port's
# region, about 550 um west of the gate. Balanced into the gated tree, they
# made it six levels deep, and the gate had to see clk about 250 ps before
# the leaves. They are left off while the tree is built, so the gated tree
# covers the register file alone.
set gated_net [[$gate findITerm GCLK] getNet]
set far_leaves {}
foreach iterm [$gated_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp $request_reset_units [$inst getName]]} {
    lappend far_leaves $inst
  }
}
if {[llength $far_leaves] == 0} {
  error "top clock tree: no register-clock flops in the request port's region"
}

# Clk flops that exchange data with the far leaves, traced through the
# netlist both ways. Scan chains count, because a chain can join a far
# leaf to a fill-bus flop that is earlier than the request register.
set far_pins [lmap inst $far_leaves {get_pins [$inst getName]/CLK}]
set far_names [lmap inst $far_leaves {$inst getName}]
set exchange_cells {}
foreach name $far_names {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    lappend exchange_cells {*}[get_fanout -from $pin -endpoints_only -only_cells]
  }
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    lappend exchange_cells {*}[get_fanin -to $pin -startpoints_only -only_cells]
  }
}
set exchange_clock_pins [dict create]
foreach cell $exchange_cells {
  if {[get_full_name $cell] eq [$gate getName]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
    dict set exchange_clock_pins [get_full_name $pin] $pin
  }
}

foreach inst $far_leaves {
  [$inst findITerm CLK] disconnect
}

clock_tree_synthesis -max_skew $clock_skew_limit -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers
set_propagated_clock [all_clocks]
tool_hook after_clock_tree

# The far leaves and the register file must each stay within
# far_skew_limit ps of the clk flops that they exchange data with. The
# register file is held against the fill unit and the register file's clk
# side.
set near_clk_pins {}
dict for {name pin} $exchange_clock_pins {
  if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend near_clk_pins $pin
  }
}
set east_clk_pins {}
set register_file_pins {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst getName] eq [$gate getName] || [lsearch -exact $far_leaves $inst] >= 0} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"reg_clk" in $clocks} {
    lappend register_file_pins $pin
  } elseif {"clk" in $clocks && [regexp $east_units [$inst getName]]} {
    lappend east_clk_pins $pin
  }
}
if {[llength $near_clk_pins] == 0} {
  error "top clock tree: no clk flop exchanges data with the register clock's far flops"
}
puts "top clock tree: [llength $near_clk_pins] clk flops exchange data with the far flops"
# The window and the enable are judged on the wire values of M6, where the
# router puts the clock's long nets. On those of M5 the far flops came out
# about 20 ps later than routed at FF (layout of commit 3cee485), and the
# enable about 5 ps earlier.
proc estimate_clock_wires {} {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set_wire_rc -clock -layer M5
}

# Each group is judged at both corners on its extremes, since the window
# holds for every pair that exchanges data and not for the means. The
# slow corner's late arrivals and the fast corner's early ones stand for
# the two corners. A group's late side is its latest leaf after the
# earliest clk neighbour, its early side the other way round.
proc group_sides {pins neighbours property} {
  set own [lmap pin $pins {get_property $pin $property}]
  set near [lmap pin $neighbours {get_property $pin $property}]
  set late [expr {[tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$near]}]
  set early [expr {[tcl::mathfunc::max {*}$near] - [tcl::mathfunc::min {*}$own]}]
  return [list $late $early]
}
proc gated_skews {} {
  global far_pins near_clk_pins register_file_pins east_clk_pins
  estimate_clock_wires
  set skews {}
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    lassign [group_sides $far_pins $near_clk_pins $property] far_late far_early
    lassign [group_sides $register_file_pins $east_clk_pins $property] east_late east_early
    puts [format "top clock tree, %s: far leaves %.1f ps late and %.1f ps early, register file %.1f ps late and %.1f ps early" \
      $corner $far_late $far_early $east_late $east_early]
    dict set skews $corner [list $far_late $far_early $east_late $east_early]
  }
  return $skews
}
# Worst of one group's sides over both corners, late side positive
proc worst_side {skews group} {
  set offset [expr {$group eq "far" ? 0 : 2}]
  set late {}
  set early {}
  dict for {corner values} $skews {
    lappend late [lindex $values $offset]
    lappend early [lindex $values [expr {$offset + 1}]]
  }
  return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$early]]
}

# Far leaves back on the gate's output through a chain of large buffers
# along the north band, one every far_branch_step um
set gated_net [[$gate findITerm GCLK] getNet]
set tree_roots [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}}]
foreach inst $far_leaves {
  [$inst findITerm CLK] connect $gated_net
}
set gate_x [um [[$gate getBBox] xMin]]
set gate_y [um [[$gate getBBox] yMin]]
set far_x 0.0
set far_y 0.0
foreach inst $far_leaves {
  set far_x [expr {$far_x + [um [[$inst getBBox] xMin]] / [llength $far_leaves]}]
  set far_y [expr {$far_y + [um [[$inst getBBox] yMin]] / [llength $far_leaves]}]
}
set stages [expr {int(ceil(abs($gate_x - $far_x) / $far_branch_step)) + 1}]
set loads $far_pins
for {set stage 0} {$stage < $stages} {incr stage} {
  set share [expr {double($stage) / ($stages - 1)}]
  set x [expr {$far_x + ($gate_x - $far_x) * $share}]
  set y [expr {$far_y + ($gate_y - $far_y) * $share}]
  set buffer [insert_buffer -buffer_cell $far_branch_cell -load_pins $loads -location [list $x $y] \
    -buffer_name reg_clk_far -net_name reg_clk_far]
  set loads [get_pins [get_full_name $buffer]/A]
}
detailed_placement

# The phase input goes from its pin straight to the gate beside it. Its
# port buffer took about 18 ps of the enable's setup at SS.
set enable_pin [$gate findITerm ENA]
set enable_driver [[$enable_pin getNet] getFirstOutput]
if {$enable_driver ne "NULL" && [regexp {^(HB|BUF)} [[[$enable_driver getInst] getMaster] getName]]} {
  set buffer [$enable_driver getInst]
  set port_net [[$buffer findITerm A] getNet]
  set buffered_net [$enable_pin getNet]
  set loads [lmap iterm [$buffered_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm connect $port_net
  }
  odb::dbNet_destroy $buffered_net
}

# The gate's clock pin is driven from a clk tap net through a run of
# buffers, one every far_branch_step um from the tap's driver, and a small
# buffer beside the gate for a sharp edge (about 15 ps against the bare
# tap wire's 114 ps). The tap nets above the gate's own lie farther west,
# and a single buffer at the gate's end of that wire made every step up
# the tree later.
set gate_clock_run {}
proc move_gate_clock {net delays} {
  global block gate gate_clock_run gate_x gate_y far_branch_step far_branch_cell gate_clock_cell tree_delay_cell
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  foreach name $gate_clock_run {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  $clock_pin connect $net
  set driver [[$net getFirstOutput] getInst]
  set tap_x [um [[$driver getBBox] xMin]]
  set tap_y [um [[$driver getBBox] yMin]]
  set stages [expr {max(1, int(ceil(abs($gate_x - $tap_x) / $far_branch_step)))}]
  set gate_clock_run {}
  set loads [get_pins [$gate getName]/CLK]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set x [expr {$gate_x + ($tap_x - $gate_x) * $share}]
    set y [expr {$gate_y + ($tap_y - $gate_y) * $share}]
    set cell [expr {$stage == 0 ? $gate_clock_cell : $far_branch_cell}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name reg_clk_gate_driver -net_name reg_clk_gate_clock]
    lappend gate_clock_run [get_full_name $buffer]
    set loads [get_pins [get_full_name $buffer]/A]
    for {set delay 0} {$stage == 0 && $delay < $delays} {incr delay} {
      set buffer [insert_buffer -buffer_cell $tree_delay_cell -load_pins $loads -location [list $x $y] \
        -buffer_name reg_clk_gate_delay -net_name reg_clk_gate_clock]
      lappend gate_clock_run [get_full_name $buffer]
      set loads [get_pins [get_full_name $buffer]/A]
    }
  }
  detailed_placement
  puts "top clock tree: the register clock's gate is driven from [$net getName] through $stages buffers and $delays delay buffers"
}
set tap_net [[$gate findITerm CLK] getNet]
move_gate_clock $tap_net 0

# Slack on the enable needs the port budgets, which follow the tree.
proc enable_slack {} {
  global gate
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_clock_wires
  set path [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max]
  set slack [get_property $path slack]
  puts [format "top clock tree: reg_clk_en into the gate %.1f ps" $slack]
  return $slack
}

# The gate's clock then moves up the clk tree, one tap at a time, which
# brings every gated leaf earlier and takes as much from the enable's
# setup. Where a tap leaves the enable short of its margin, delay buffers
# by the gate give it back in steps finer than a level of the tree. Of the
# taps whose enable keeps its margin, the gate keeps the one that holds the
# far leaves best inside the window, less the margin for routing.
proc far_excess {skews} {
  global far_skew_limit skew_routing_margin
  lassign [worst_side $skews far] late early
  return [expr {max($late, $early) - ($far_skew_limit - $skew_routing_margin)}]
}
proc try_tap {net delays} {
  move_gate_clock $net $delays
  set skews [gated_skews]
  return [list $net $delays [far_excess $skews] [enable_slack]]
}
set taps {}
while {[llength $taps] <= $tap_steps} {
  set tap [try_tap $tap_net 0]
  if {[lindex $tap 3] < $enable_margin} {
    set first [try_tap $tap_net 1]
    set step [expr {[lindex $first 3] - [lindex $tap 3]}]
    set tap $first
    if {$step > 1.0} {
      set delays [expr {min($gate_delay_limit, 1 + int(ceil(($enable_margin - [lindex $tap 3]) / $step)))}]
      if {$delays > 1} {
        set tap [try_tap $tap_net $delays]
      }
      while {[lindex $tap 3] < $enable_margin && [lindex $tap 1] < $gate_delay_limit} {
        set tap [try_tap $tap_net [expr {[lindex $tap 1] + 1}]]
      }
    }
  }
  lappend taps $tap
  set driver [$tap_net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    break
  }
  set tap_net [[[$driver getInst] findITerm A] getNet]
  if {[$tap_net getFirstOutput] eq "NULL"} {
    break
  }
}
set best ""
foreach tap $taps {
  lassign $tap net delays excess slack
  if {$slack < $enable_margin} {
    continue
  }
  if {$best eq "" || max($excess, 0) < max([lindex $best 2], 0)
      || (max($excess, 0) == max([lindex $best 2], 0) && $slack > [lindex $best 3])} {
    set best $tap
  }
}
if {$best eq ""} {
  error "top clock tree: no clk tap keeps reg_clk_en within $enable_margin ps of its setup"
}
move_gate_clock [lindex $best 0] [lindex $best 1]
set skews [gated_skews]
if {[lindex $best 2] > 0} {
  puts [format "top clock tree: the far leaves stay %.1f ps outside the window less its margin" [lindex $best 2]]
}

# The register file's tree is then centred on its clk neighbours with
# delay buffers at its root. A buffer goes in only while the register file
# is earlier by more than a buffer's worth than it is late.
set delay_buffers 0
lassign [worst_side $skews east] east_late east_early
while {$east_early - $east_late > $tree_delay_step && $delay_buffers < 8} {
  incr delay_buffers
  set buffer [insert_buffer -buffer_cell $tree_delay_cell -load_pins $tree_roots -location [list $gate_x $gate_y] \
    -buffer_name reg_clk_delay -net_name reg_clk_delay]
  set tree_roots [get_pins [get_full_name $buffer]/A]
  detailed_placement
  set skews [gated_skews]
  lassign [worst_side $skews east] east_late east_early
}
report_cts -out_file $reports/cts.rpt

# Port budgets follow the tree once it is built, so the constraints are
# read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design {*}$repair_design_args
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/cts_hold.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
set summary [open $reports/cts_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_slow_ps %.1f" [worst_slack -min -corner slow]]
puts $summary [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
puts $summary [format "cell_area_um2 %.1f" [cell_area $block]]
close $summary
puts "cts: [string trim [read [open $reports/cts_summary.txt]]]"

write_stage 3_cts
