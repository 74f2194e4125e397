# Synthesis of one level; the Makefile passes the level's settings in the environment

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synthesis: $name is not set"
  }
  return $::env($name)
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS]

# libraries: slow corner, LVT first for the units, then SLVT, then macros
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# wires of the kit's layers for the layout estimate
read_lef [setting SYNTH_LEFS]
flow_source [setting SYNTH_RC]

# An SLVT cell counts as larger than its LVT twin by this share, which holds
# the SLVT share of the cells under the specification's 28%.
set_layout_estimate -figures [list leak_price [setting SYNTH_SLVT_PRICE]]

# sources
set read_options [list -top $top]
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}] {
  lappend read_options -define $define
}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options [setting SYNTH_RTL]

# Registers keep their names, polarity and constant or equal twins, so that
# the sign-off's register-by-register check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The divider gate of the register clock is the only clock gate. Inferred
# gates would add gated branches that the tree builder balances coarsely at
# this period, and ECO flops must join existing clock leaves.
set_clock_gating -off

# functional constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Port budgets count from the registers' mean clock arrival, while synthesis
# counts them from the clock's source and takes an estimated tree off every
# output. A zero latency makes the clocks ideal at the registers, as the
# budgets are.
set_clock_latency 0 [all_clocks]

# The equivalence job runs in its own folder with its inputs one below,
# because the checker takes no input from its working folder.
set equiv $out/equiv
file mkdir $equiv/in
synthesize -stages $equiv/in/stages

# reports and netlist
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.txt
report_self_check > $out/synth_check.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v

# equivalence job: the netlist against a word-level reference of the RTL
write_netlist $equiv/in/synth.v
write_reference -findings $equiv/in/ref.findings $equiv/in/ref.v
set job [open $equiv/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/synth.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib [setting SYNTH_LIBS] {format {'%s'} $lib}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: [setting SYNTH_THREADS]"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
close $job

# Summary in plain words: kit cells by threshold voltage, and the worst
# slack by the layout estimate that synthesis built for.
set kit_cells [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]
set slvt_cells [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
set estimate [open $out/synth_estimate.txt]
set estimate_slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set estimate_worst ""
foreach {text slack} $estimate_slacks {
  if {$estimate_worst eq "" || $slack < $estimate_worst} { set estimate_worst $slack }
}
set registers 0
foreach cell [all_registers -cells] {
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} { incr registers }
}
set area 0.0
foreach cell $kit_cells {
  set area [expr {$area + [get_property $cell area]}]
}
set summary [open $out/synth_summary.txt w]
puts $summary "level $top"
puts $summary "kit_cells [llength $kit_cells]"
puts $summary "registers $registers"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "slvt_cells [llength $slvt_cells]"
puts $summary "slvt_share [format %.3f [expr {double([llength $slvt_cells]) / max(1, [llength $kit_cells])}]]"
if {$estimate_worst ne ""} {
  puts $summary "estimate_slack_ps [format %.1f $estimate_worst]"
} else {
  puts $summary "estimate_slack_ps none"
}
set ideal_worst [worst_slack -max]
puts $summary "ideal_slack_ps [expr {$ideal_worst < 1e20 ? [format %.1f $ideal_worst] : "none"}]"
close $summary
