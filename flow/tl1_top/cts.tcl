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
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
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
# far_skew_limit ps of the clk flops that they exchange data with. The
# branch to the far leaves is longer than the register file's tree, so the
# tree gets delay buffers at its root until the two differ by no more than
# the window allows.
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
  } elseif {"clk" in $clocks && [regexp $request_reset_units [$inst getName]]} {
    lappend near_clk_pins $pin
  } elseif {"clk" in $clocks && [regexp $east_units [$inst getName]]} {
    lappend east_clk_pins $pin
  }
}
proc gated_skews {} {
  global far_pins near_clk_pins register_file_pins east_clk_pins
  estimate_parasitics -placement
  set far [expr {[mean_arrival $far_pins] - [mean_arrival $near_clk_pins]}]
  set east [expr {[mean_arrival $register_file_pins] - [mean_arrival $east_clk_pins]}]
  puts [format "top clock tree: gated leaves after the clk flops beside them by %.1f ps (far) and %.1f ps (register file)" $far $east]
  return [list $far $east]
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

lassign [gated_skews] far_skew east_skew
set delay_buffers 0
while {$far_skew - $east_skew > 2 * $far_skew_limit - 10 && $delay_buffers < 8} {
  incr delay_buffers
  set buffer [insert_buffer -buffer_cell $tree_delay_cell -load_pins $tree_roots -location [list $gate_x $gate_y] \
    -buffer_name reg_clk_delay -net_name reg_clk_delay]
  set tree_roots [get_pins [get_full_name $buffer]/A]
  detailed_placement
  lassign [gated_skews] far_skew east_skew
}

# The gate's clock pin then moves up the clk tree, one buffer at a time,
# which brings every gated leaf earlier by that buffer and takes as much
# from the enable's setup. The tap nets higher up lie farther west, so the
# gate's own wire grows on the way and a step can also make things later.
# Of the taps seen, the gate keeps the latest one that has both groups of
# gated leaves within the window.
proc move_gate_clock {net} {
  global gate
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $net
  puts "top clock tree: the register clock's gate moves to [$net getName]"
}
set gate_clock_pin [$gate findITerm CLK]
set taps [list [list [$gate_clock_pin getNet] $far_skew $east_skew]]
while {$far_skew > $far_skew_limit && [llength $taps] <= $tap_steps} {
  set driver [[$gate_clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    break
  }
  move_gate_clock [[[$driver getInst] findITerm A] getNet]
  lassign [gated_skews] far_skew east_skew
  lappend taps [list [$gate_clock_pin getNet] $far_skew $east_skew]
}
set best ""
foreach tap $taps {
  lassign $tap net far east
  if {abs($far) <= $far_skew_limit && abs($east) <= $far_skew_limit && ($best eq "" || $far > [lindex $best 1])} {
    set best $tap
  }
}
# With no tap inside the window the gate keeps the tap of least skew, and
# the flat run's leaf-skew item reports the miss.
if {$best eq ""} {
  foreach tap $taps {
    lassign $tap net far east
    set worst [expr {max(abs($far), abs($east))}]
    if {$best eq "" || $worst < [lindex $best 3]} {
      set best [list $net $far $east $worst]
    }
  }
  puts [format "top clock tree: no clk tap keeps the gated leaves within %.1f ps of their clk neighbours, least skew %.1f ps" $far_skew_limit [lindex $best 3]]
}
move_gate_clock [lindex $best 0]
lassign [gated_skews] far_skew east_skew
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
