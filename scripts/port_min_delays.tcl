# Earliest arrival at every partition port of the routed design, flat at FF
# in functional mode, for the partition budgets' minimum delays

set out $::env(FLAT_OUT)
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/asap7

proc input {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "port minimum delays: input $file is missing or empty"
  }
  return $file
}

# Fast libraries alone
foreach flavour {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_FF_nldm_2*.lib.gz]] {
      read_liberty $file
    }
  }
  read_liberty [input $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_FF_nldm_220123.lib]
}
foreach master {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46} {
  read_liberty [input $platform/lib/NLDM/$master.lib]
}

foreach netlist $::env(NETLISTS) {
  read_verilog [input $netlist]
}
if {![link_design -no_black_boxes tl1_top]} {
  error "port minimum delays: a cell of the netlists is in no library"
}

set partition_spefs $::env(PARTITION_SPEFS)
proc read_parasitics {} {
  global partition_spefs
  read_spef [input $::env(TOP_SPEF)]
  foreach inst [get_cells * -filter "is_hierarchical == true"] {
    set module [get_property $inst ref_name]
    read_spef -path [get_full_name $inst] [input [dict get $partition_spefs $module]]
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc [input $::env(SDC)]
set_propagated_clock [all_clocks]
read_parasitics
set typical_only [get_lib_cells -quiet {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Mean clock arrival of each partition instance's flops, midway between
# early and late. Against the early arrival, which the partition's own
# hold check uses, this leaves each figure about 3 ps on the safe side.
set partitions [get_cells * -filter "is_hierarchical == true"]
set reference [dict create]
foreach inst $partitions {
  set name [get_full_name $inst]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match "$name/*" [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "port minimum delays: no registers in $name"
  }
  dict set reference $name [expr {$total / $count}]
}

# One row a port bit, against the instance's mean: the earliest arrival,
# the earliest arrival that hold allows (arrival less hold slack) and the
# hold slack. Bits without a timed path are listed as untimed.
set table [open $out/port_min_delays.tsv w]
puts $table "instance\tport\tdirection\tarrival_ps\trequired_ps\tslack_ps"
set untimed 0
foreach inst $partitions {
  set name [get_full_name $inst]
  set mean [dict get $reference $name]
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    if {$port in {clk scan_en}} {
      continue
    }
    set direction [get_property $pin direction]

    # The partition's pin is hierarchical and has no timing of its own, so
    # the top's net stands for it. An input takes the top's driver, which
    # reads a little early. An output takes the top's loads, whose
    # requirement is the strictest and whose arrival is the earliest.
    # Where two partitions abut, the top's net joins their pins alone, and
    # the other partition's own net inside its pin gives the leaves.
    set leaves {}
    set nets [get_nets -of_objects $pin]
    foreach other [get_pins -of_objects $nets] {
      if {[get_property $other is_hierarchical] && [get_full_name $other] ne [get_full_name $pin]} {
        lappend nets {*}[get_nets -quiet [get_full_name $other]]
      }
    }
    foreach net $nets {
      foreach leaf [get_pins -of_objects $net] {
        if {[get_property $leaf is_hierarchical]} {
          continue
        }
        if {($direction eq "input") == ([get_property $leaf direction] eq "output")} {
          lappend leaves $leaf
        }
      }
    }
    set arrivals {}
    set requireds {}
    set slacks {}
    foreach leaf $leaves {
      set arrival [tcl::mathfunc::min [get_property $leaf arrival_min_rise] [get_property $leaf arrival_min_fall]]
      set slack [get_property $leaf slack_min]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      lappend arrivals $arrival
      lappend requireds [expr {$arrival - $slack}]
      lappend slacks $slack
    }
    if {![llength $arrivals]} {
      incr untimed
      puts $table "$name\t$port\t$direction\tuntimed\tuntimed\tuntimed"
      continue
    }
    puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name $port $direction \
      [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$requireds] - $mean}] \
      [tcl::mathfunc::min {*}$slacks]]
  }
}
close $table

set summary [open $out/reference.txt w]
dict for {name mean} $reference {
  puts $summary [format "%s mean clock arrival %.1f ps" $name $mean]
}
puts $summary "$untimed port bits untimed"
close $summary
puts [read [open $out/reference.txt]]
