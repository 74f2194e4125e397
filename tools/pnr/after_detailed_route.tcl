# Repair on extracted wires, where the level's settings ask for it. Each
# round routes its changes and extracts again, and a round that ends worse
# is taken back.
if {[info exists routed_repair_rounds]} {
  repair_routed_timing -rounds $routed_repair_rounds \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args $route_args
  report_failing_paths -format tsv -file $reports/route_failing.tsv
}
