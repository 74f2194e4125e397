# Clock tree, then setup repair at the slow corner and hold repair at both

set corners {slow fast}
set from_db $::env(RESULTS)/2_place.odb
source [file join [file dirname [info script]] common.tcl]
set reports $results/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The port budgets count from the mean clock arrival, and the derates on
# the clock paths of a port's register and of the reference eat into them
# by a tenth of the latency. The tree is built of SLVT buffers for the
# shorter latency, and the skew bound keeps the port registers near the mean.
clock_tree_synthesis -max_skew $clock_skew_limit -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers
set_propagated_clock [all_clocks]
tool_hook after_clock_tree
report_cts -out_file $reports/cts.rpt

# Port budgets follow the tree once it is built, so the constraints are
# read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design {*}$repair_design_args
# Setup is repaired with a few picoseconds in hand, because sign-off
# extracts the wires afresh.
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
