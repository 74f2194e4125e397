# Sequencer floorplan. The partition is as tall as a slice; its width
# follows from the utilization. The four retry-queue register files stand
# in a column in the north-west corner, mirrored so that their pins face
# the issue logic, which sits under the pins of the north edge.

source [file join [file dirname [info script]] .. common.tcl]

set micron [$block getDbUnitsPerMicron]
proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

set queue_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend queue_macros [list [$inst getName] $inst]
  }
}
set queue_macros [lmap entry [lsort -dictionary -index 0 $queue_macros] {lindex $entry 1}]
if {[llength $queue_macros] != 4} {
  error "sequencer floorplan: expected 4 register files, found [llength $queue_macros]"
}
set macro_master [[lindex $queue_macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

# Standard-cell area as placed, with every plain flop already a scan flop
lassign [netlist_areas $block] area macro_area

# Core: the slice's height, and the width for the utilization, but no
# narrower than a register file with a full run of rows beside it, nor
# than the north edge's pins need
set slice_outline [open $::env(SLICE_OUTLINE)]
set core_height [dict get [read $slice_outline] core_height]
close $slice_outline
set site_width 0.054
set width_for_area [expr {($area / $utilization_target + $macro_area) / $core_height}]
set width_for_macros [expr {$macro_width + [lindex $macro_halo 0] + $min_row_run + 10 * $site_width}]
set north_pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(commit_|event_|stopped)} [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    incr north_pins
  }
}
set width_for_pins [expr {$north_pins * $pin_pitch / 0.96}]
set core_width [expr {max($width_for_area, $width_for_macros, $width_for_pins)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "sequencer floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $area $macro_area $core_width $core_height]
puts [format "sequencer floorplan: utilization %.1f%% (width for the area %.1f um, the macros %.1f um, %d north pins %.1f um)" \
  [expr {100 * $area / ($core_width * $core_height - $macro_area)}] $width_for_area $width_for_macros $north_pins $width_for_pins]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Register files from the north-west corner down, their y on the M4 track
# pitch so that their pins meet the tracks
set track_pitch 0.048
set macro_pitch [expr {ceil($macro_height / $track_pitch) * $track_pitch}]
set y_top [expr {floor(($core_margin + $core_height) / $track_pitch) * $track_pitch}]
set index 0
foreach inst $queue_macros {
  incr index
  set y [expr {$y_top - $index * $macro_pitch}]
  place_macro -macro_name [$inst getName] -location [list $core_margin $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  puts "sequencer floorplan: [$inst getName] [$inst getOrient] $core_margin $y"
}

# Rows and taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1] \
  -row_min_width $min_row_run

source $flow_dir/scan_swap.tcl
source $flow_dir/$level/pins.tcl
source $flow_dir/$level/pdn.tcl

write_stage 1_floorplan
