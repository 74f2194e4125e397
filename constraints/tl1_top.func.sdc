# tl1_top, functional mode (ps, fF)

# main clock
create_clock -name clk -period 709 [get_ports clk]

# The register clock is clk's high phase passed by the divider gate every
# second cycle, a divide by two that keeps the gate's pulse.
create_generated_clock -name reg_clk -source [get_ports clk] -master_clock clk \
  -edges {1 2 5} [get_pins u_reg_clk_gate.u_cell/GCLK]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode holds the scan muxes and the divider's test enable.
set_case_analysis 0 [get_ports scan_en]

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

proc top_inputs {clock ports delay} {
  set_input_delay {*}$clock -max $delay $ports
  set_input_delay {*}$clock -min 0 $ports
}
proc top_outputs {clock ports delay} {
  set_output_delay {*}$clock -max $delay $ports
  set_output_delay {*}$clock -min 0 $ports
}

# quad request and response: both neighbours abut
top_inputs $clk_outside [get_ports {req_valid req_lane_valid* req_addr*}] 285
top_outputs $clk_outside [get_ports req_ready] 285
top_outputs $clk_outside [get_ports {rsp_*}] 285

# fill port: the L2 fabric is across the GPU
top_inputs $clk_outside [get_ports {m_axi_*} -filter "direction == input"] 390
top_outputs $clk_outside [get_ports {m_axi_*} -filter "direction == output"] 390

# register port and interrupt, on the register clock at the boundary
top_inputs $reg_clk_outside [get_ports {s_axil_*} -filter "direction == input"] 709
top_outputs $reg_clk_outside [get_ports {s_axil_*} -filter "direction == output"] 709
top_outputs $reg_clk_outside [get_ports irq] 709

# The register clock's phase gets half the cycle outside, since the plan
# does not place the GPU's clock controller. The divider stands by the pin,
# and its clock pin sees clk about 260 ps before the registers' mean, the
# depth of its branch to the request port's flops with derates.
top_inputs $clk_outside [get_ports reg_clk_en] 355

# scan ports, a tenth of the cycle outside
top_inputs $clk_outside [get_ports {scan_in*}] 70
top_outputs $clk_outside [get_ports {scan_out*}] 70

# Scan data has no setup check in this mode. scan_en is held low above, a
# scan input reaches only scan inputs of flops and partitions through
# buffers, and every scan enable comes from scan_en through buffers (the
# floorplan check's chain and enable rules), so no flop takes scan data. The
# shift mode times these paths, and hold stays checked here.
set_false_path -setup -from [get_ports {scan_in*}]
set_false_path -setup -to [get_ports {scan_out*}]

# resets
set resets [get_ports {rst_n reg_rst_n}]
# Both resets assert at once through the synchronisers' clears, which must
# see the pin fall within a cycle. Timing stops at a clear, so the way on to
# the port gating is checked by the testbench, right after the pin falls.
set_max_delay 709 -ignore_clock_latency -from $resets
# A release is taken on a clock edge by the synchronisers, whose two stages
# absorb a removal that lands near the edge, so it has no hold check.
set_false_path -hold -from $resets
