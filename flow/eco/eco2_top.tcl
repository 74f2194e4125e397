# ECO 2 at the top: the sequencer's error override into the response
# register, and bit 4 of IRQ_STATUS and IRQ_MASK with its read-back and irq

source [file join [file dirname [info script]] common.tcl]

# Every flop drives QN, the inverse of its value.
set not_clk_run [register_output "u_reset.clk_stages\[1\]"]
set not_reg_run [register_output "u_reset.reg_stages\[1\]"]
set not_reg_run_clk [register_output u_reset.reg_run_clk]
set sequencer [$block findInst u_seq]
set base_irq_nets [list [[[register u_regfile.irq] findITerm D] getNet] \
  [[[register "u_regfile.u_port.s_axil_rdata\[4\]"] findITerm D] getNet]]
set base_timing [touched_slack [get_nets [lmap net $base_irq_nets {$net getName}]]]

# The run signal reaches the four lanes of the response register, a
# millimetre apart, through a tree of buffers and inverters. Each new gate
# takes the copy whose driver is nearest, and a new inverter where that copy
# has the other polarity: one net across the south band held the router for
# minutes.
set run_copies {}
set pending [list $not_clk_run 0]
while {$pending ne {}} {
  set pending [lassign $pending net positive]
  lappend run_copies $net $positive
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$positive : $positive}]
  }
}

proc local_run {flop name {positive_wanted 1}} {
  global run_copies
  lassign [$flop getLocation] x y
  set best ""
  foreach {net positive} $run_copies {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_positive $positive
      set best_distance $distance
    }
  }
  if {$best_positive == $positive_wanted} {
    return $best
  }
  set run [new_net $name]
  new_cell $name INVx1_ASAP7_75t_L [list A $best Y $run] $flop
  return $run
}

# Sequencer's override, under the response register's run, ORed into each
# lane's error flop where commit_lane_en writes it
set overrides {}
for {set lane 0} {$lane < 4} {incr lane} {
  set override [new_net eco2_commit_lane_err_$lane]
  [$sequencer findITerm "commit_lane_err\[$lane\]"] connect $override
  lappend overrides $override
  set error_flop [register "u_rsp_reg.err_q\[$lane\]"]
  set clk_run [local_run $error_flop eco2_clk_run_$lane]
  set enable [[$sequencer findITerm "commit_lane_en\[$lane\]"] getNet]
  set error_input [new_net eco2_error_input_$lane]
  new_cell eco2_error_input_$lane AO31x2_ASAP7_75t_L [list A1 $clk_run A2 $enable A3 $override \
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

# Second-fault event: any lane's override, under run
set any_override [new_net eco2_any_override]
new_cell eco2_any_override OR4x1_ASAP7_75t_L [list A [lindex $overrides 0] B [lindex $overrides 1] \
  C [lindex $overrides 2] D [lindex $overrides 3] Y $any_override] $event_flop
new_cell eco2_irq_event AND2x2_ASAP7_75t_L [list A [local_run $event_flop eco2_clk_run_event] B $any_override \
  Y $event_input] $event_flop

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
new_cell eco2_irq_status NOR2x1_ASAP7_75t_L [list A [local_run $status_flop eco2_not_clk_run_status 0] \
  B $not_set Y $status_input] $status_flop

# Write decode of words 4 (IRQ_STATUS) and 5 (IRQ_MASK) with byte 0: the
# port holds a whole write while its ready flags are low and no response
# is pending
set port u_regfile.u_port
set write_enable [new_net eco2_write_enable]
new_cell eco2_write_enable AND3x1_ASAP7_75t_L [list A [register_output $port.aw_ready_q] \
  B [register_output $port.w_ready_q] C [register_output $port.b_valid_q] Y $write_enable] $mask_flop
set write_high [new_net eco2_write_high]
new_cell eco2_write_high AND4x1_ASAP7_75t_L [list A [register_output "$port.write_addr\[9\]"] \
  B [register_output "$port.write_addr\[8\]"] C [register_output "$port.write_addr\[7\]"] \
  D [register_output "$port.write_addr\[6\]"] Y $write_high] $mask_flop
set write_low [new_net eco2_write_low]
new_cell eco2_write_low AND5x1_ASAP7_75t_L [list A [register_output "$port.write_addr\[5\]"] \
  B [register_output "$port.write_addr\[4\]"] C [register_output "$port.write_addr\[3\]"] \
  D [register_output "$port.write_addr\[1\]"] E $write_enable Y $write_low] $mask_flop
set write_byte [new_net eco2_write_byte]
new_cell eco2_write_byte NOR2x1_ASAP7_75t_L [list A [register_output "$port.write_addr\[2\]"] \
  B [register_output "$port.write_strb\[0\]"] Y $write_byte] $mask_flop
set not_write_pair [new_net eco2_not_write_pair]
new_cell eco2_not_write_pair NAND3x1_ASAP7_75t_L [list A $write_high B $write_low C $write_byte Y $not_write_pair] $mask_flop
set not_write_odd [register_output "$port.write_addr\[0\]"]
set write_odd [new_net eco2_write_odd]
new_cell eco2_write_odd INVx1_ASAP7_75t_L [list A $not_write_odd Y $write_odd] $mask_flop
set not_data [register_output "$port.write_data\[4\]"]

# IRQ_MASK bit 4 under reg_run
set mask_load [new_net eco2_mask_load]
new_cell eco2_mask_load NOR2x1_ASAP7_75t_L [list A $not_write_pair B $not_write_odd Y $mask_load] $mask_flop
set mask_hold [new_net eco2_mask_hold]
new_cell eco2_mask_hold OR2x2_ASAP7_75t_L [list A $not_write_pair B $not_write_odd Y $mask_hold] $mask_flop
set not_mask_next [new_net eco2_not_mask_next]
new_cell eco2_not_mask_next AO22x1_ASAP7_75t_L [list A1 $mask_load A2 $not_data B1 $mask_hold B2 $not_mask \
  Y $not_mask_next] $mask_flop
new_cell eco2_irq_mask NOR2x1_ASAP7_75t_L [list A $not_reg_run B $not_mask_next Y $mask_input] $mask_flop

# Clear mask bit 4 of an IRQ_STATUS write, under reg_run
set clear_load [new_net eco2_clear_load]
new_cell eco2_clear_load NOR2x1_ASAP7_75t_L [list A $not_write_pair B $write_odd Y $clear_load] $clear_mask_flop
set clear_hold [new_net eco2_clear_hold]
new_cell eco2_clear_hold OR2x2_ASAP7_75t_L [list A $not_write_pair B $write_odd Y $clear_hold] $clear_mask_flop
set not_clear_next [new_net eco2_not_clear_next]
new_cell eco2_not_clear_next AO22x1_ASAP7_75t_L [list A1 $clear_load A2 $not_data B1 $clear_hold B2 $not_clear_mask \
  Y $not_clear_next] $clear_mask_flop
new_cell eco2_status_clear_mask NOR2x1_ASAP7_75t_L [list A $not_reg_run B $not_clear_next Y $clear_mask_input] $clear_mask_flop

# irq also rises for bit 4 when enabled
set irq_flop [register u_regfile.irq]
set irq_bit [new_net eco2_irq_bit]
new_cell eco2_irq_bit NOR3x1_ASAP7_75t_L [list A $not_reg_run B $not_status C $not_mask Y $irq_bit] $irq_flop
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

set touched [get_nets [lmap net [concat $overrides [list $irq_input $data_input $status_input $event_input]] {$net getName}]]

legalize_new_cells
route_touched_nets
write_stage 5_eco
extract_and_time 5_eco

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
puts $summary "touched_setup_ps $base_setup $eco_setup"
puts $summary "touched_hold_ps $base_hold $eco_hold"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
close $summary
puts "eco2: [string trim [read [open $reports/eco_summary.txt]]]"
