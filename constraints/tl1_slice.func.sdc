# tl1_slice, functional mode (ps, fF)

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

# The data and check macros (register files at 2 ways) have a typical view
# only, so they get 10%.
set typical_only [get_lib_cells -quiet {*/fakeram7_* */fakeregfile_*}]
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
# 538 ps outside and an output 548.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set input_outside [expr {140 + 398}]
set output_outside [expr {398 + 150}]

# Minimum delays are the fastest launch and the shortest top wire at FF,
# less 5 ps for hold read flat, so that hold repair here adds no more than
# the top's wiring leaves to do. Every output is held to leave no sooner
# than 6 ps after the mean clock, which is what the inputs of the other
# side count on.
set launch_floor 6
proc slice_inputs {ports delay least} {
  set_input_delay {*}$::clk_outside -max $delay [get_ports $ports]
  set_input_delay {*}$::clk_outside -min $least [get_ports $ports]
}
proc slice_outputs {ports delay} {
  set_output_delay {*}$::clk_outside -max $delay [get_ports $ports]
  set_output_delay {*}$::clk_outside -min [expr {8 - $::launch_floor}] [get_ports $ports]
}

# reset, retimed here from the top's synchroniser
slice_inputs rst_n $input_outside 76

# lookup bus and invalidation from the sequencer
slice_inputs {lk_valid* lk_set* lk_tag* lk_lane_valid* lk_lane_port* lk_lane_bank*} $input_outside 15
slice_inputs {inv_valid inv_set*} $input_outside 15

# fill data and tag write buses from the fill unit
slice_inputs {dw_*} $input_outside 3
slice_inputs {tw_*} $input_outside 5

# lookup and re-check results to the sequencer
slice_outputs {lk_hit* lk_miss* lk_victim* rc_fault* rc_race*} $output_outside

# lanes to the return crossbar
slice_outputs {lane_*} $output_outside

# scan chain ends, idle in this mode
slice_inputs {scan_in*} $input_outside 20
slice_outputs {scan_out*} $output_outside
