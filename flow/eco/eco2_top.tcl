# ECO 2 at the top: the sequencer's error override into the response
# register, and bit 4 of IRQ_STATUS and IRQ_MASK with its read-back and irq

source [file join [file dirname [info script]] common.tcl]

# Every flop drives QN, the inverse of its value.
set not_clk_run [register_output "u_reset.clk_stages\[1\]"]
set not_reg_run [register_output "u_reset.reg_stages\[1\]"]
set not_reg_run_clk [register_output u_reset.reg_run_clk]
set not_regfile_run [register_output u_reset.regfile_run]
set sequencer [$block findInst u_seq]
set base_irq_nets [list [[[register u_regfile.irq] findITerm D] getNet] \
  [[[register "u_regfile.u_port.s_axil_rdata\[4\]"] findITerm D] getNet]]
set base_timing [touched_slack [get_nets [lmap net $base_irq_nets {$net getName}]]]

# Copies of a net through the buffers and inverters that carry it, each as
# {net positive previous}: its polarity against the signal (the first copy
# has the one given) and the index of the copy that drives it. Hold cells
# are not followed, because their output is the signal delayed on purpose
# (an HB1xp67 on the run signal cost 327 ps at lane 0's error flop).
proc copies_of {net positive} {
  set copies [list [list $net $positive -1]]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    lassign [lindex $copies $index] copy positive
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      lappend copies [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$positive : $positive}] $index]
    }
  }
  return $copies
}

# Latest arrival at a pin at the slow corner, in ps
proc latest_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set latest ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival]} {
      error "eco: no arrival at [get_full_name $pin]"
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# The copy that can reach an instance first, as {index cell distance}:
# each copy's arrival at its driver plus 0.7 ps per um from the cell of its
# net that stands nearest the instance, the rate of a new wire repeated
# every 60 um in SLVT on this top. Partition pins are left out as places,
# since their instance's place is the partition's corner. On the rebuilt
# top, lane 0's error flop is 280 um from the run signal's nearest copy in
# the south band, which arrives at 991 ps after a detour east, and 350 um
# from one in the north band that arrives at 760 ps.
proc nearest_copy {copies inst} {
  global micron
  lassign [$inst getLocation] x y
  set best ""
  set index 0
  foreach copy $copies {
    set net [lindex $copy 0]
    set arrival [latest_arrival [$net getFirstOutput]]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[[$cell getMaster] isBlock] || $cell eq $inst} {
        continue
      }
      lassign [$cell getLocation] cell_x cell_y
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      set reached [expr {$arrival + 0.7 * $distance / $micron}]
      if {$best eq "" || $reached < $best_reached} {
        set best [list $index $cell $distance]
        set best_reached $reached
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "eco: no buffered copy of [[lindex $copies 0 0] getName]"
  }
  return $best
}

# The signal, or its complement, near an instance, from the copy that
# reaches it first. A copy within the repeater spacing is joined where it
# passes, through a new inverter where it has the other polarity. A farther
# one is carried by new SLVT buffers along the way of the base's own
# fan-out from that copy, so that the base's net takes one more pin and no
# long wire, and the inverter stands at the far end where needed.
proc local_copy {copies inst name {positive_wanted 1}} {
  global micron repeater_spacing
  lassign [nearest_copy $copies $inst] index near distance
  lassign [lindex $copies $index] net positive
  if {$distance > round($repeater_spacing * $micron)} {
    set net [repeat_along $net [signal_route $net $inst] $inst ${name}_repeated $repeater_spacing]
  }
  if {$positive == $positive_wanted} {
    return $net
  }
  set signal [new_net $name]
  new_cell $name INVx1_ASAP7_75t_L [list A $net Y $signal] $inst
  return $signal
}

# Cells that carry a signal from its net towards an instance: the path
# through the signal's fan-out, registers and partitions aside, to the cell
# that stands nearest the instance. It is the way that the base's own
# buffering and logic take there.
proc signal_route {net inst} {
  lassign [$inst getLocation] x y
  set cells [list [list "" -1]]
  set nets [list $net]
  set seen [dict create]
  set best 0
  set best_distance ""
  for {set index 0} {$index < [llength $nets] && $index < 20000} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $seen $load]} {
        continue
      }
      dict set seen $load 1
      set output ""
      foreach candidate [$load getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
      if {$output eq ""} {
        continue
      }
      lappend cells [list $load $index]
      lappend nets $output
      lassign [$load getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [expr {[llength $cells] - 1}]
        set best_distance $distance
      }
    }
  }
  set route {}
  while {$best > 0} {
    lassign [lindex $cells $best] cell best
    set route [linsert $route 0 $cell]
  }
  return $route
}

# A new net carried along a route of cells to a target instance by new
# SLVT buffers: the first beside the first cell, and the next beside the
# last cell before the way from the previous buffer grows over the given
# distance. Returns the last buffer's net.
proc repeat_along {net route target name spacing} {
  global micron
  set reach [expr {round($spacing * $micron)}]
  set count 0
  set stops [concat $route [list $target]]
  for {set index 0} {$index < [llength $route]} {incr index} {
    set inst [lindex $stops $index]
    lassign [$inst getLocation] x y
    lassign [[lindex $stops [expr {$index + 1}]] getLocation] next_x next_y
    if {$count > 0 && abs($next_x - $last_x) + abs($next_y - $last_y) <= $reach} {
      continue
    }
    set repeated [new_net ${name}_$count]
    new_cell ${name}_$count BUFx6f_ASAP7_75t_SL [list A $net Y $repeated] $inst
    set net $repeated
    set last_x $x
    set last_y $y
    incr count
  }
  return $net
}

# The run signal, the commit enables and the sequencer's fault event cross
# the strip through chains of buffers and inverters that the base's repair
# put in. Every new gate takes the copy of such a signal that reaches it
# first, and a new net from the sequencer follows the way of its neighbour
# pin's signal with a buffer at most 60 um on from the last. Taken straight
# from the pins, the override nets went 450 um on the sequencer's own output
# inverters (-354 ps at the register file's event flop), and the enable
# wire that they added at the pin cost the enable path 27 ps.
set repeater_spacing 60
set run_copies [copies_of $not_clk_run 0]
set regfile_run_copies [copies_of $not_regfile_run 0]

# Sequencer's override, under the response register's run, ORed into each
# lane's error flop where commit_lane_en writes it
set overrides {}
set error_inputs {}
for {set lane 0} {$lane < 4} {incr lane} {
  set override [new_net eco2_commit_lane_err_$lane]
  [$sequencer findITerm "commit_lane_err\[$lane\]"] connect $override
  lappend overrides $override
  set error_flop [register "u_rsp_reg.err_q\[$lane\]"]
  set clk_run [local_copy $run_copies $error_flop eco2_clk_run_$lane]
  set enable_net [[$sequencer findITerm "commit_lane_en\[$lane\]"] getNet]
  set enable [local_copy [copies_of $enable_net 1] $error_flop eco2_commit_lane_en_$lane]
  set carried [repeat_along $override [signal_route $enable_net $error_flop] $error_flop eco2_override_$lane \
    $repeater_spacing]
  set error_input [new_net eco2_error_input_$lane]
  lappend error_inputs $error_input
  new_cell eco2_error_input_$lane AO31x2_ASAP7_75t_SL [list A1 $clk_run A2 $enable A3 $carried \
    B [[$error_flop findITerm D] getNet] Y $error_input] $error_flop
  reconnect $error_flop D $error_input
}

# New registers of bit 4, each beside bit 3 of its word
set event_input [new_net eco2_irq_event_d]
set status_input [new_net eco2_irq_status_d]
set mask_input [new_net eco2_irq_mask_d]
set clear_mask_input [new_net eco2_status_clear_mask_d]
set event_flop [new_register "u_regfile.irq_events\\\[4\\\]\$_DFF_P_" eco2_irq_event_q \
  $event_input [register "u_regfile.irq_events\[3\]"]]
set status_flop [new_register "u_regfile.irq_status\\\[4\\\]\$_DFF_P_" eco2_irq_status_q \
  $status_input [register "u_regfile.irq_status\[3\]"]]
set mask_flop [new_register "u_regfile.irq_mask\\\[4\\\]\$_DFFE_PP_" eco2_irq_mask_q \
  $mask_input [register "u_regfile.irq_mask\[3\]"]]
set clear_mask_flop [new_register "u_regfile.status_clear_mask\\\[4\\\]\$_DFFE_PP_" eco2_status_clear_mask_q \
  $clear_mask_input [register "u_regfile.status_clear_mask\[3\]"]]
set not_event [[$event_flop findITerm QN] getNet]
set not_status [[$status_flop findITerm QN] getNet]
set not_mask [[$mask_flop findITerm QN] getNet]
set not_clear_mask [[$clear_mask_flop findITerm QN] getNet]

# Second-fault event: any lane's override, under run. The OR4 stands at the
# sequencer's pins, by the first load of commit_lane_en[0] there, and its
# output goes to the register file beside the sequencer's own fault event.
set enable_pin [$sequencer findITerm "commit_lane_en\[0\]"]
set pin_box [$enable_pin getBBox]
set pin_load ""
foreach iterm [[$enable_pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set box [$iterm getBBox]
  set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
  if {$pin_load eq "" || $distance < $pin_distance} {
    set pin_load [$iterm getInst]
    set pin_distance $distance
  }
}
set any_override [new_net eco2_any_override]
new_cell eco2_any_override OR4x2_ASAP7_75t_SL [list A [lindex $overrides 0] B [lindex $overrides 1] \
  C [lindex $overrides 2] D [lindex $overrides 3] Y $any_override] $pin_load
set any_carried [repeat_along $any_override [signal_route [[$sequencer findITerm event_fault] getNet] $event_flop] \
  $event_flop eco2_any_override $repeater_spacing]
new_cell eco2_irq_event AND2x2_ASAP7_75t_L [list A [local_copy $regfile_run_copies $event_flop eco2_regfile_run_event] \
  B $any_carried Y $event_input] $event_flop

# Sticky status: set by the event, cleared by the clear pulse where the
# written mask has bit 4 (the pulse is the toggle against its seen copy,
# while both resets are released)
set toggle_same [new_net eco2_clear_toggle_same]
new_cell eco2_clear_toggle_same XNOR2x1_ASAP7_75t_L [list \
  A [register_output u_regfile.status_clear_toggle] B [register_output u_regfile.u_status_clear_oneshot.seen] \
  Y $toggle_same] $status_flop
set clear [new_net eco2_status_clear]
new_cell eco2_status_clear NOR3x1_ASAP7_75t_L [list A $not_reg_run_clk B $toggle_same C $not_clear_mask Y $clear] $status_flop
set not_kept [new_net eco2_status_not_kept]
new_cell eco2_status_not_kept OR2x2_ASAP7_75t_L [list A $not_status B $clear Y $not_kept] $status_flop
set not_set [new_net eco2_status_not_set]
new_cell eco2_status_not_set AND2x2_ASAP7_75t_L [list A $not_event B $not_kept Y $not_set] $status_flop
new_cell eco2_irq_status NOR2x1_ASAP7_75t_L [list A [local_copy $regfile_run_copies $status_flop eco2_not_regfile_run_status 0] \
  B $not_set Y $status_input] $status_flop

# Write decode of words 4 (IRQ_STATUS) and 5 (IRQ_MASK) with byte 0: the
# port holds a whole write while its ready flags are low and no response is
# pending. The decode stands beside the write port's flops, which sit by the
# east pins 140 um south of the interrupt registers. The decode, the
# address's lowest bit and the data bit then follow the base's own way from
# data bit 3 to IRQ_MASK bit 3, with buffers: taken straight from the port's
# flops beside the interrupt registers, their long wires put 84 pins over
# the slew limit (452 ps against 320).
set port u_regfile.u_port
set write_port [register $port.aw_ready_q]
set write_enable [new_net eco2_write_enable]
new_cell eco2_write_enable AND3x1_ASAP7_75t_L [list A [register_output $port.aw_ready_q] \
  B [register_output $port.w_ready_q] C [register_output $port.b_valid_q] Y $write_enable] $write_port
set write_high [new_net eco2_write_high]
new_cell eco2_write_high AND4x1_ASAP7_75t_L [list A [register_output "$port.write_addr\[9\]"] \
  B [register_output "$port.write_addr\[8\]"] C [register_output "$port.write_addr\[7\]"] \
  D [register_output "$port.write_addr\[6\]"] Y $write_high] $write_port
set write_low [new_net eco2_write_low]
new_cell eco2_write_low AND5x1_ASAP7_75t_L [list A [register_output "$port.write_addr\[5\]"] \
  B [register_output "$port.write_addr\[4\]"] C [register_output "$port.write_addr\[3\]"] \
  D [register_output "$port.write_addr\[1\]"] E $write_enable Y $write_low] $write_port
set write_byte [new_net eco2_write_byte]
new_cell eco2_write_byte NOR2x1_ASAP7_75t_L [list A [register_output "$port.write_addr\[2\]"] \
  B [register_output "$port.write_strb\[0\]"] Y $write_byte] $write_port
set port_not_write_pair [new_net eco2_not_write_pair]
new_cell eco2_not_write_pair NAND3x1_ASAP7_75t_L [list A $write_high B $write_low C $write_byte \
  Y $port_not_write_pair] $write_port

set write_route [signal_route [register_output "$port.write_data\[3\]"] [register "u_regfile.irq_mask\[3\]"]]
set not_write_pair [repeat_along $port_not_write_pair $write_route $mask_flop eco2_write_pair $repeater_spacing]
set not_write_odd [repeat_along [register_output "$port.write_addr\[0\]"] $write_route $mask_flop \
  eco2_write_odd $repeater_spacing]
set not_data [repeat_along [register_output "$port.write_data\[4\]"] $write_route $mask_flop \
  eco2_write_data $repeater_spacing]
set write_odd [new_net eco2_write_odd_inverse]
new_cell eco2_write_odd_inverse INVx1_ASAP7_75t_L [list A $not_write_odd Y $write_odd] $clear_mask_flop

# The register domain's run, from the copy of its retiming flop's output that
# reaches the interrupt registers first: taken from the flop itself, the
# three new loads put 451 ps of slew on its net against 320 (the eco2 top on
# the base of commit b0a9681).
set reg_run_copies [copies_of $not_reg_run 0]
set not_reg_run_here [local_copy $reg_run_copies $mask_flop eco2_not_reg_run 0]

# IRQ_MASK bit 4 under reg_run
set mask_load [new_net eco2_mask_load]
new_cell eco2_mask_load NOR2x1_ASAP7_75t_L [list A $not_write_pair B $not_write_odd Y $mask_load] $mask_flop
set mask_hold [new_net eco2_mask_hold]
new_cell eco2_mask_hold OR2x2_ASAP7_75t_L [list A $not_write_pair B $not_write_odd Y $mask_hold] $mask_flop
set not_mask_next [new_net eco2_not_mask_next]
new_cell eco2_not_mask_next AO22x1_ASAP7_75t_L [list A1 $mask_load A2 $not_data B1 $mask_hold B2 $not_mask \
  Y $not_mask_next] $mask_flop
new_cell eco2_irq_mask NOR2x1_ASAP7_75t_L [list A $not_reg_run_here B $not_mask_next Y $mask_input] $mask_flop

# Clear mask bit 4 of an IRQ_STATUS write, under reg_run
set clear_load [new_net eco2_clear_load]
new_cell eco2_clear_load NOR2x1_ASAP7_75t_L [list A $not_write_pair B $write_odd Y $clear_load] $clear_mask_flop
set clear_hold [new_net eco2_clear_hold]
new_cell eco2_clear_hold OR2x2_ASAP7_75t_L [list A $not_write_pair B $write_odd Y $clear_hold] $clear_mask_flop
set not_clear_next [new_net eco2_not_clear_next]
new_cell eco2_not_clear_next AO22x1_ASAP7_75t_L [list A1 $clear_load A2 $not_data B1 $clear_hold B2 $not_clear_mask \
  Y $not_clear_next] $clear_mask_flop
new_cell eco2_status_clear_mask NOR2x1_ASAP7_75t_L [list A $not_reg_run_here B $not_clear_next Y $clear_mask_input] $clear_mask_flop

# irq also rises for bit 4 when enabled
set irq_flop [register u_regfile.irq]
set irq_bit [new_net eco2_irq_bit]
new_cell eco2_irq_bit NOR3x1_ASAP7_75t_L [list A $not_reg_run_here B $not_status C $not_mask Y $irq_bit] $irq_flop
set irq_input [new_net eco2_irq_d]
new_cell eco2_irq OR2x2_ASAP7_75t_L [list A [lindex $base_irq_nets 0] B $irq_bit Y $irq_input] $irq_flop
reconnect $irq_flop D $irq_input

# Read-back of bit 4 from words 4 and 5, where the port loads its read data
set data_flop [register "$port.s_axil_rdata\[4\]"]
set read_load [new_net eco2_read_load]
new_cell eco2_read_load AND2x2_ASAP7_75t_L [list A [register_output $port.ar_ready_q] \
  B [register_output $port.r_valid_q] Y $read_load] $data_flop
set read_high [new_net eco2_read_high]
new_cell eco2_read_high AND4x1_ASAP7_75t_L [list A [register_output "$port.read_addr\[9\]"] \
  B [register_output "$port.read_addr\[8\]"] C [register_output "$port.read_addr\[7\]"] \
  D [register_output "$port.read_addr\[6\]"] Y $read_high] $data_flop
set read_low [new_net eco2_read_low]
new_cell eco2_read_low AND5x1_ASAP7_75t_L [list A [register_output "$port.read_addr\[5\]"] \
  B [register_output "$port.read_addr\[4\]"] C [register_output "$port.read_addr\[3\]"] \
  D [register_output "$port.read_addr\[1\]"] E $read_load Y $read_low] $data_flop
set read_word4 [new_net eco2_read_word4]
new_cell eco2_read_word4 INVx1_ASAP7_75t_L [list A [register_output "$port.read_addr\[2\]"] Y $read_word4] $data_flop
set not_read_pair [new_net eco2_not_read_pair]
new_cell eco2_not_read_pair NAND3x1_ASAP7_75t_L [list A $read_high B $read_low C $read_word4 Y $not_read_pair] $data_flop
set not_read_odd [register_output "$port.read_addr\[0\]"]
set read_odd [new_net eco2_read_odd]
new_cell eco2_read_odd INVx1_ASAP7_75t_L [list A $not_read_odd Y $read_odd] $data_flop
set not_read_bit [new_net eco2_not_read_bit]
new_cell eco2_not_read_bit AO22x1_ASAP7_75t_L [list A1 $read_odd A2 $not_mask B1 $not_read_odd B2 $not_status \
  Y $not_read_bit] $data_flop
set read_bit [new_net eco2_read_bit]
new_cell eco2_read_bit NOR2x1_ASAP7_75t_L [list A $not_read_pair B $not_read_bit Y $read_bit] $data_flop
set data_input [new_net eco2_read_data_d]
new_cell eco2_read_data OR2x2_ASAP7_75t_L [list A [lindex $base_irq_nets 1] B $read_bit Y $data_input] $data_flop
reconnect $data_flop D $data_input

set touched [get_nets [lmap net [concat $overrides $error_inputs [list $irq_input $data_input $status_input $event_input]] \
  {$net getName}]]

legalize_new_cells
route_touched_nets
write_stage 5_eco
extract_and_time 5_eco

# The OR of the override comes after the error flops' own input logic, whose
# run path had little slack (-24.1 ps in sign-off with the gate in LVT). That
# path's logic takes its SLVT twins until the script's own timing shows
# 15 ps, the most by which it has read better than sign-off.
set resized [speed_up_through $touched 12 15.0]
puts "eco2: resized [llength $resized] cells to SLVT: $resized"
write_stage 5_eco

# Reports
report_checks -through $touched -path_delay max -corner slow -group_path_count 4 -digits 1 > $reports/eco2_setup_touched.rpt
report_checks -through $touched -path_delay min -corner fast -group_path_count 4 -digits 1 > $reports/eco2_hold_touched.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
lassign $base_timing base_setup base_hold
lassign [touched_slack $touched] eco_setup eco_hold
set drc [open $reports/eco_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set summary [open $reports/eco_summary.txt w]
puts $summary "cells_added [llength $eco_cells]"
puts $summary "nets_touched [llength $eco_nets]"
puts $summary "base_instances $base_instances"
puts $summary "router_violations $router_violations"
puts $summary "cells_moved [moved_cells]"
puts $summary "cells_resized [llength $resized]"
puts $summary "touched_setup_ps $base_setup $eco_setup"
puts $summary "touched_hold_ps $base_hold $eco_hold"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
close $summary
puts "eco2: [string trim [read [open $reports/eco_summary.txt]]]"
