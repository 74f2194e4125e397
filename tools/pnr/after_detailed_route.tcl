# Repair on extracted wires, where the level's settings ask for it. Each
# round routes its changes and extracts again, and a round that ends worse
# is taken back. The constraints are read again on the first extraction, so
# that the port budgets count from the register nearest the routed clock's
# mean arrival.
if {[info exists routed_repair_rounds]} {
  set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  # By default the repair prices only the nets near the worst slack
  # exactly; a level's settings may ask for every net.
  if {[info exists routed_repair_exact] && $routed_repair_exact} {
    lappend extract_args -exact
  }
  # A route that did not close cannot be extracted; the repair below then
  # works on it as it can, and the level's gate reports the violations.
  if {[catch {extract_parasitics {*}$extract_args} message]} {
    puts "after detailed route: no extraction before repair: $message"
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  repair_routed_timing -rounds $routed_repair_rounds \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -design_args $repair_design_args \
    -route_args $route_args
  report_failing_paths -format tsv -file $reports/route_failing.tsv
}
