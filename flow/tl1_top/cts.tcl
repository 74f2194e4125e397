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
    $iterm disconnect
  }
}
if {[llength $far_leaves] == 0} {
  error "top clock tree: no register-clock flops in the request port's region"
}

clock_tree_synthesis -max_skew $clock_skew_limit -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers
set_propagated_clock [all_clocks]
tool_hook after_clock_tree

# The far leaves and the register file must each stay within
# far_skew_limit ps of the clk flops that they exchange data with: the
# request register and the request port's reset flops for the far leaves,
# the fill unit and the register file's clk side for the rest.
set far_pins [lmap inst $far_leaves {get_pins [$inst getName]/CLK}]
set near_clk_pins {}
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
  } elseif {"clk" in $clocks && ([regexp $request_reset_units [$inst getName]] || [regexp $request_units [$inst getName]])} {
    lappend near_clk_pins $pin
  } elseif {"clk" in $clocks && [regexp $east_units [$inst getName]]} {
    lappend east_clk_pins $pin
  }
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
  estimate_parasitics -placement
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

# Local driver for the gate's clock pin. The tap's wire is long, and its
# slew of about 114 ps raised the enable's setup to 54 ps. A small buffer
# beside the gate sharpens the edge, which shortens both the setup and the
# gate's own delay to the gated leaves.
set gate_driver [insert_buffer -buffer_cell $gate_clock_cell -load_pins [get_pins [$gate getName]/CLK] \
  -location [list $gate_x $gate_y] -buffer_name reg_clk_gate_driver -net_name reg_clk_gate_clock]
detailed_placement
set gate_clock_pin [[$block findInst [get_full_name $gate_driver]] findITerm A]

# The phase input's own buffer was sized for a slack that the old tap
# gave. A faster one lets the gate see clk earlier.
set enable_driver [[[$gate findITerm ENA] getNet] getFirstOutput]
if {$enable_driver ne "NULL" && [regexp {^(HB|BUF)} [[[$enable_driver getInst] getMaster] getName]]} {
  replace_cell [$enable_driver getInst] $enable_buffer_cell
  detailed_placement
}

# Slack on the enable needs the port budgets, which follow the tree.
proc enable_slack {} {
  global gate
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set path [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max]
  set slack [get_property $path slack]
  puts [format "top clock tree: reg_clk_en into the gate %.1f ps" $slack]
  return $slack
}

# The gate's driver then moves up the clk tree, one buffer at a time,
# which brings every gated leaf earlier by that buffer and takes as much
# from the enable's setup. The tap nets higher up lie farther west, so the
# wire to the driver grows on the way and a step can also make things later.
# Of the taps whose enable keeps its margin, the driver keeps the one that
# holds the far leaves best inside the window, less the margin for routing.
proc move_gate_clock {net} {
  global gate_clock_pin
  $gate_clock_pin disconnect
  $gate_clock_pin connect $net
  puts "top clock tree: the register clock's gate is driven from [$net getName]"
}
proc far_excess {skews} {
  global far_skew_limit skew_routing_margin
  lassign [worst_side $skews far] late early
  return [expr {max($late, $early) - ($far_skew_limit - $skew_routing_margin)}]
}
set skews [gated_skews]
set taps [list [list [$gate_clock_pin getNet] [far_excess $skews] [enable_slack]]]
while {[llength $taps] <= $tap_steps} {
  set driver [[$gate_clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    break
  }
  move_gate_clock [[[$driver getInst] findITerm A] getNet]
  set skews [gated_skews]
  set slack [enable_slack]
  lappend taps [list [$gate_clock_pin getNet] [far_excess $skews] $slack]
  if {$slack < $enable_margin} {
    break
  }
}
set best ""
foreach tap $taps {
  lassign $tap net excess slack
  if {$slack < $enable_margin} {
    continue
  }
  if {$best eq "" || max($excess, 0) < max([lindex $best 1], 0)
      || (max($excess, 0) == max([lindex $best 1], 0) && $slack > [lindex $best 2])} {
    set best $tap
  }
}
if {$best eq ""} {
  error "top clock tree: no clk tap keeps reg_clk_en within $enable_margin ps of its setup"
}
move_gate_clock [lindex $best 0]
set skews [gated_skews]
if {[lindex $best 1] > 0} {
  puts [format "top clock tree: the far leaves stay %.1f ps outside the window less its margin" [lindex $best 1]]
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
