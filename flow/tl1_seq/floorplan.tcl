# Sequencer floorplan. The four retry-queue register files stand in two
# columns against the north edge, the west one mirrored, so that their pins
# face a channel under the pins, where the issue logic sits. The height is
# the two register files and a band of rows under them; the width then
# follows from the utilization of the cells as routed, unless the two
# columns with their channel or the pins of the north edge need more.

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

# Core
set row_height 0.27
set site_width 0.054
set channel_min [expr {$min_row_run + 2 * [lindex $macro_halo 0] + 10 * $site_width}]
set width_for_macros [expr {2 * $macro_width + $channel_min}]
set north_pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(commit_|event_|stopped)} [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    incr north_pins
  }
}
set width_for_pins [expr {$north_pins * $pin_pitch / 0.96}]
set core_height [expr {ceil((2 * $macro_height + $south_rows) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set placed_area [expr {$area * $cell_growth}]
set width_for_cells [expr {($placed_area / $utilization_target + $macro_area) / $core_height}]
set core_width [expr {max($width_for_cells, $width_for_macros, $width_for_pins)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Die-area goal
set width_goal [expr {floor(($die_area_goal / $die_height - 2 * $core_margin) / $site_width) * $site_width}]
if {$core_width > $width_goal} {
  if {$width_goal < max($width_for_macros, $width_for_pins)} {
    error [format "sequencer floorplan: the macros and pins need more than %.3f um, the widest core within the die-area goal" $width_goal]
  }
  puts [format "sequencer floorplan: core width %.3f um cut to %.3f um by the die-area goal" $core_width $width_goal]
  set core_width $width_goal
}
set die_width [expr {$core_width + 2 * $core_margin}]
puts [format "sequencer floorplan: cells %.1f um2 (%.1f um2 placed), macros %.1f um2, core %.3f x %.3f um" \
  $area $placed_area $macro_area $core_width $core_height]
puts [format "sequencer floorplan: utilization %.1f%% as placed (width for the cells %.1f um, for the macros %.1f um, for %d north pins %.1f um)" \
  [expr {100 * $placed_area / ($core_width * $core_height - $macro_area)}] $width_for_cells $width_for_macros $north_pins $width_for_pins]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Register files in two columns from the north edge down, lanes 0 and 1
# west, 2 and 3 east, their y on the M4 track pitch so that their pins meet
# the tracks
set track_pitch 0.048
set macro_pitch [expr {ceil($macro_height / $track_pitch) * $track_pitch}]
set y_top [expr {floor(($core_margin + $core_height) / $track_pitch) * $track_pitch}]
set x_east [expr {$core_margin + $core_width - $macro_width}]
set index 0
foreach inst $queue_macros {
  set column [expr {$index / 2}]
  set y [expr {$y_top - ($index % 2 + 1) * $macro_pitch}]
  if {$column == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_margin $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x_east $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
  puts "sequencer floorplan: [$inst getName] [$inst getOrient] [format %.3f [um [lindex [$inst getLocation] 0]]] [format %.3f $y]"
  incr index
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
