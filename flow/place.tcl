# Placement at the slow corner: timing-driven global placement with the
# scan flops and clock gates in, scan stitching, repair and legalisation

set from_db $::env(RESULTS)/1_floorplan.odb
source [file join [file dirname [info script]] common.tcl]
set reports $results/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
if {[info exists estimate_layers]} {
  set_wire_rc -signal -layers $estimate_layers
}

# Repair swaps cells to SLVT freely. Where a level's share would pass the
# specification's 28%, each cell keeps the threshold voltage of synthesis.
if {$keep_threshold} {
  set_opt_config -keep_sizing_vt 1
}

global_placement -timing_driven -density $place_density
source $flow_dir/scan_stitch.tcl

# Placement regions have done their work once the cells stand in them. The
# buffers that repair and the clock tree add join no region, and a region
# keeps every other cell out, so the regions go before any buffer comes.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# A buffer at every signal port, so that each neighbour sees one small
# known load and drive. The scan ports are only joined to the chains by the
# stitching above, so this comes after it.
set unbuffered [dict create]
foreach inst [$block getInsts] {
  dict set unbuffered [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# Setup repair takes out buffers that cost time, and in the slice it took
# out one port's buffer (inv_valid). Where a level's settings say
# keep_port_buffers 1, the port buffers are kept as they are, and so stay
# at their small drive. (Keeping only the inputs' buffers let the slice's
# detailed routing end with 2,874 violations.)
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set port_buffers {}
  foreach inst [$block getInsts] {
    if {![dict exists $unbuffered [$inst getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
  set_dont_touch [get_cells $port_buffers]
  puts "place: [llength $port_buffers] port buffers kept"
}

estimate_parasitics -placement
repair_design {*}$repair_design_args
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

tool_hook after_place

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set worst [worst_slack -max]
set total [total_negative_slack -max]
set area [cell_area $block]
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  }
}
set micron [$block getDbUnitsPerMicron]
set free_area [expr {(double([$core dx]) * [$core dy] - $macro_area) / ($micron * $micron)}]
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" $worst]
puts $summary [format "setup_tns_ps %.1f" $total]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "utilization_pct %.1f" [expr {100 * $area / $free_area}]]
close $summary
puts "place: [string trim [read [open $reports/place_summary.txt]]]"

write_stage 2_place
