# tl1_seq, functional mode (ps, fF)

# clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode holds the scan muxes on the data inputs.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The retry-queue macros have a typical view only, so they get 10%.
set typical_only [get_lib_cells -quiet */fakeregfile_*]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Partition ports: every path between partitions runs from a flop through the
# top's wiring to a flop. Of the 688 ps left after uncertainty the launching
# side takes 140, the wire 398 and the capturing side 150, so an input sees
# 538 ps outside and an output 548. The request register stands in the north
# band right above the sequencer, so its wire takes 60 ps and the sequencer
# keeps 488 for the pass split and issue. The slices' result pins face the
# sequencer at most about 250 um away, so their wire takes 200 ps and the
# sequencer keeps 348 to act on the results in the cycle they arrive.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set input_outside [expr {140 + 398}]
set output_outside [expr {398 + 150}]
set request_outside [expr {140 + 60}]
set result_outside [expr {140 + 200}]

# Minimum delays are the fastest launch and the shortest top wire at FF,
# less 5 ps for hold read flat. Every output is held to leave no sooner
# than 15 ps after the mean clock, which is what the slices' inputs count on.
set launch_floor 15
proc seq_inputs {ports delay least} {
  set_input_delay {*}$::clk_outside -max $delay [get_ports $ports]
  set_input_delay {*}$::clk_outside -min $least [get_ports $ports]
}
proc seq_outputs {ports delay} {
  set_output_delay {*}$::clk_outside -max $delay [get_ports $ports]
  set_output_delay {*}$::clk_outside -min [expr {8 - $::launch_floor}] [get_ports $ports]
}

# reset, retimed here from the top's synchroniser
seq_inputs rst_n $input_outside 14

# request register: new quads in, issue control out
seq_inputs {rq_valid rq_addr* rq_lane_valid* rq_pending*} $request_outside 13
seq_outputs {issue_stop issue_flush} $output_outside

# lookup bus and invalidation to the slices, results back
seq_outputs {lk_*} $output_outside
seq_outputs {inv_valid* inv_set*} $output_outside
seq_inputs {sl_hit* sl_miss* sl_victim* sl_rc_fault* sl_rc_race*} $result_outside 10

# fill unit
seq_outputs {fill_req_valid fill_req_line* fill_req_way*} $output_outside
seq_inputs fill_done $input_outside 54

# response register
seq_outputs {commit_lane_en* commit_valid commit_lane_valid*} $output_outside

# counters and status in the register file
seq_outputs {event_fault event_race event_replay stopped} $output_outside

# scan chain ends, idle in this mode
seq_inputs {scan_in*} $input_outside 207
seq_outputs {scan_out*} $output_outside
