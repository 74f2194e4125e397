# Flat timing of the whole design at one corner in one mode, from every
# level's final netlist and extracted wires

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(FLAT_OUT)/${mode}_$corner
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/asap7

proc input {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "flat timing: input $file is missing or empty"
  }
  return $file
}

# Libraries of the one corner. With several corners in one session a
# generated clock's latency mixes them, so every corner runs on its own.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_2*.lib.gz]] {
      read_liberty $file
    }
  }
  read_liberty [input $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib]
}
foreach master {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46} {
  read_liberty [input $platform/lib/NLDM/$master.lib]
}

# Netlists, linked from Liberty alone so that the partitions stay
# hierarchical instances for their parasitics
foreach netlist $::env(NETLISTS) {
  read_verilog [input $netlist]
}
set level tl1_top
if {![link_design -no_black_boxes $level]} {
  error "flat timing: a cell of the netlists is in no library"
}

# Parasitics: the top's, then each partition instance's own
set partition_spefs $::env(PARTITION_SPEFS)
proc read_parasitics {} {
  global partition_spefs
  read_spef [input $::env(TOP_SPEF)]
  foreach inst [get_cells * -filter "is_hierarchical == true"] {
    set module [get_property $inst ref_name]
    if {![dict exists $partition_spefs $module]} {
      error "flat timing: no parasitics for [get_full_name $inst] ($module)"
    }
    read_spef -path [get_full_name $inst] [input [dict get $partition_spefs $module]]
  }
}
read_parasitics

# Constraints of the mode, behind the tree. The port budgets need the
# clock arrivals, so the wires are read before the constraints. A load set
# after the wires is timed only once they are read again.
set ::clock_tree_built 1
read_sdc [input $::env(SDC)]
set_propagated_clock [all_clocks]
read_parasitics

# The top's constraints see no macro. The partitions' constraints give the
# macros' typical-only views 10%, and so does this run.
set typical_only [get_lib_cells -quiet {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Verdicts, one line each
set summary [open $out/summary.txt w]
set failed 0
proc verdict {ok name detail} {
  global summary failed mode corner
  if {!$ok} {
    incr failed
  }
  set line [format "%-5s %-5s %-5s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $mode $corner $name $detail]
  puts $summary $line
  puts $line
}

# Every net with a load has wires. The timer's own count leaves out the
# clock nets, so the nets are counted here as well, by level.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [open $out/annotation.txt w]
puts $annotation_file $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  set partial "an unread count of"
}
set bare [dict create]
foreach net [get_nets -hierarchical *] {
  if {[get_property $net wire_capacitance] > 0} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    continue
  }
  set name [get_full_name $net]
  set slash [string first / $name]
  dict lappend bare [expr {$slash < 0 ? "top" : [string range $name 0 [expr {$slash - 1}]]}] $name
}
puts $annotation_file "Nets with a load and no wires:"
set bare_count 0
set counts {}
dict for {group names} $bare {
  puts $annotation_file "$group: [llength $names]"
  puts $annotation_file "  [join $names "\n  "]"
  incr bare_count [llength $names]
  lappend counts "$group [llength $names]"
}
close $annotation_file
set detail "$bare_count nets with a load and no wires"
if {$bare_count > 0} {
  append detail " ([join $counts {, }])"
}
verdict [expr {$bare_count == 0 && $partial eq "0"}] parasitics "$detail, $partial drivers with wires to only some loads"

# Worst paths of the corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/hold.rpt

proc failing_endpoints {delay} {
  llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
}
foreach {delay check} {max setup min hold} {
  set worst [worst_slack -$delay]
  verdict [expr {$worst >= 0}] $check [format "worst %.1f ps, total %.1f ps, %d endpoints failing" \
    $worst [total_negative_slack -$delay] [failing_endpoints $delay]]
}

# Paths between the main and the register clock, both ways
set r4_ends {}
foreach {from to} {clk reg_clk reg_clk clk} {
  foreach {delay check} {max setup min hold} {
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
      > $out/${from}_to_${to}_$check.rpt
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      verdict 0 "$from to $to $check" "no timed path"
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    verdict [expr {$worst >= 0}] "$from to $to $check" [format "worst %.1f ps over %d endpoints" $worst [llength $ends]]
    lappend r4_ends {*}$ends
  }
}

# Clock arrival by group of registers
set clock_report_file $out/clock_arrival.txt
source [file join [file dirname [info script]] .. flow clock_report.tcl]
report_clock_skew -setup -digits 1 > $out/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $out/clock_skew.rpt

# Skew between main and register clock leaves that exchange data, from the
# register clock pins' arrivals midway between early and late
set worst_skew 0.0
set worst_pair ""
set pairs [dict create]
foreach end $r4_ends {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  if {[get_property $start is_port] || [get_property $stop is_port]} {
    continue
  }
  set launch_name [get_full_name [get_cells -of_objects $start]]
  set capture_name [get_full_name [get_cells -of_objects $stop]]
  if {![dict exists $leaf_arrival $launch_name] || ![dict exists $leaf_arrival $capture_name]} {
    continue
  }
  set skew [expr {[dict get $leaf_arrival $capture_name] - [dict get $leaf_arrival $launch_name]}]
  dict set pairs "$launch_name $capture_name" 1
  if {$worst_pair eq "" || abs($skew) > abs($worst_skew)} {
    set worst_skew $skew
    set worst_pair "$launch_name to $capture_name"
  }
}
set skew_limit 35.0
if {[dict size $pairs] == 0} {
  verdict 0 "clk and reg_clk leaf skew" "no pair of registers found"
} else {
  verdict [expr {abs($worst_skew) <= $skew_limit}] "clk and reg_clk leaf skew" \
    [format "%.1f ps (capture less launch, at most %.0f) over %d pairs, %s" $worst_skew $skew_limit [dict size $pairs] $worst_pair]
}

close $summary
puts "flat timing $mode $corner: $failed failed"
exit [expr {$failed > 0}]
