# Routing: global routing with repair on its wires, detailed routing,
# fillers, then timing on extracted wires at both corners

set corners {slow fast}
set from_db $::env(RESULTS)/3_cts.odb
source [file join [file dirname [info script]] common.tcl]
set reports $results/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival,
# and that register is chosen when the constraints are read. Read before any
# wire was estimated, they took one whose routed clock came 42 ps early at
# the fast corner, and hold repair then added about that much to every
# input port path of the top. So they are read again on the routes' wires.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_design {*}$repair_design_args
# Setup is repaired with a few picoseconds in hand, because sign-off
# extracts the wires afresh.
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin
# A level whose settings say so repairs hold only on the extracted wires.
if {![info exists global_route_hold_repair] || $global_route_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental

set top_layer [lindex [split $signal_layers -] 1]
set route_args [list -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer]
detailed_route {*}$route_args
tool_hook after_detailed_route
filler_placement {FILLER* DECAP*}
global_connect
check_placement

# The database is written before extraction, which drops the router's
# patches.
write_stage 4_route

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/4_route.spef
foreach corner $corners {
  read_spef -corner $corner $results/4_route.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/route_hold.rpt
set drc [open $reports/route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set summary [open $reports/route_summary.txt w]
puts $summary "router_violations $router_violations"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_slow_ps %.1f" [worst_slack -min -corner slow]]
puts $summary [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
close $summary
puts "route: [string trim [read [open $reports/route_summary.txt]]]"
