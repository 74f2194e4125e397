# tl1_top, scan shift mode (ps, fF)

# main clock: the tester shifts at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]

# The divider gate's test enable passes every pulse in this mode, so the
# register clock follows clk edge for edge.
create_generated_clock -name reg_clk -source [get_ports clk] -master_clock clk \
  -edges {1 2 3} [get_pins u_reg_clk_gate.u_cell/GCLK]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds every scan mux on its chain input and opens the divider.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# The tester drives and samples every port 4 ns from the mean clock arrival,
# which leaves 6 ns inside for the chains' ends and their hold buffers. The
# register port keeps its own clock at the boundary, and the resets stay
# asynchronous.
set clk_inputs {}
set reg_clk_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {[string match s_axil_* $name]} {
    lappend reg_clk_inputs $port
  } elseif {$name ni {rst_n reg_rst_n}} {
    lappend clk_inputs $port
  }
}
set clk_outputs {}
set reg_clk_outputs {}
foreach port [all_outputs] {
  set name [get_name $port]
  if {[string match s_axil_* $name] || $name eq "irq"} {
    lappend reg_clk_outputs $port
  } else {
    lappend clk_outputs $port
  }
}
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_input_delay {*}$reg_clk_outside -max 4000 $reg_clk_inputs
set_input_delay {*}$reg_clk_outside -min 0 $reg_clk_inputs
set_output_delay {*}$reg_clk_outside -max 4000 $reg_clk_outputs
set_output_delay {*}$reg_clk_outside -min 0 $reg_clk_outputs

# resets
set resets [get_ports {rst_n reg_rst_n}]
# Both resets assert at once through the synchronisers' clears, which must
# see the pin fall within a cycle. Timing stops at a clear, so the way on to
# the port gating is checked by the testbench, right after the pin falls.
set_max_delay 10000 -ignore_clock_latency -from $resets
# A release is taken on a clock edge by the synchronisers, whose two stages
# absorb a removal that lands near the edge, so it has no hold check.
set_false_path -hold -from $resets
