# tl1_slice, scan shift mode (ps, fF)

# clock: the tester shifts at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds every scan mux on its chain input.
set_case_analysis 1 [get_ports scan_en]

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

# The tester drives and samples every port 4 ns from the mean clock arrival,
# which leaves 6 ns inside for the chains' ends and their hold buffers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ports_in [all_inputs -no_clocks]
set ports_out [all_outputs]
set_input_delay {*}$clk_outside -max 4000 $ports_in
set_output_delay {*}$clk_outside -max 4000 $ports_out

# The ports' earliest arrivals come from the same flops and wires as in
# functional mode, so the minimum delays are the functional ones. The scan
# flops' data arcs are timed here too.
set_input_delay {*}$clk_outside -min 76 [get_ports {rst_n}]
set_input_delay {*}$clk_outside -min 15 [get_ports {lk_valid* lk_set* lk_tag* lk_lane_* inv_*}]
set_input_delay {*}$clk_outside -min 3 [get_ports {dw_*}]
set_input_delay {*}$clk_outside -min 5 [get_ports {tw_*}]
set_input_delay {*}$clk_outside -min 20 [get_ports {scan_in*}]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_output_delay {*}$clk_outside -min 2 $ports_out
