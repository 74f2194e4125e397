# Slice floorplan. The column runs from the tag stores at the north edge
# through two rows of data and check macros to the lane logic at the south
# edge. Each row holds two banks; the two data macros of a bank face each
# other across a channel that takes their read mux, and the check macros of
# both banks stand back to back with them around a third, narrow channel.

source [file join [file dirname [info script]] .. common.tcl]

set micron [$block getDbUnitsPerMicron]
proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# Macros by kind, in name order: bank by bank, macro 0 before macro 1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set data_macros {}
set check_macros {}
foreach entry [lsort -dictionary -index 0 $macros] {
  set inst [lindex $entry 1]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {lappend data_macros $inst}
    fakeram7_64x21 {lappend check_macros $inst}
  }
}
if {[llength $data_macros] != 8 || [llength $check_macros] != 8} {
  error "slice floorplan: expected 8 data and 8 check macros, found [llength $data_macros] and [llength $check_macros]"
}
set data_master [[lindex $data_macros 0] getMaster]
set check_master [[lindex $check_macros 0] getMaster]
set data_width [um [$data_master getWidth]]
set data_height [um [$data_master getHeight]]
set check_width [um [$check_master getWidth]]
set check_height [um [$check_master getHeight]]

# Standard-cell area as placed, with every plain flop already a scan flop
lassign [netlist_areas $block] area macro_area

# Core. The height is the column: south band, two macro rows and the tag
# strip. The width then follows from the utilization of the placed cells,
# which are the netlist's and the buffers that placement adds, but never
# falls below the macro rows with their channels. The bank channels carry
# both rows' read data and the write data past the macros' pins, so they
# are wider than the check channel.
set row_height 0.27
set site_width 0.054
set channel_min [expr {$min_row_run + 2 * [lindex $macro_halo 0] + 10 * $site_width}]
set macro_run [expr {4 * $data_width + 2 * $check_width}]
set width_for_macros [expr {$macro_run + $channel_min + 2 * max($channel_min, $bank_channel_least)}]
set column [expr {$south_band + 2 * $data_height + $tag_strip}]
set core_height [expr {ceil($column / $row_height) * $row_height}]
set placed_area [expr {$area * $placement_growth}]
set width_for_area [expr {($placed_area / $utilization_target + $macro_area) / $core_height}]
set core_width [expr {ceil(max($width_for_area, $width_for_macros) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "slice floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $area $macro_area $core_width $core_height]
puts [format "slice floorplan: utilization %.1f%% of the netlist, %.1f%% as placed (width for the area %.1f um, for the macros %.1f um)" \
  [expr {100 * $area / $free_area}] [expr {100 * $placed_area / $free_area}] $width_for_area $width_for_macros]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Channels: the check channel at its minimum, the two bank channels share the rest
set check_channel $channel_min
set bank_channel [expr {($core_width - $macro_run - $check_channel) / 2}]

# Macro rows. A macro's y is kept on the M4 track pitch so that its pins,
# which sit on that pitch, meet the tracks. Stacked macros stand at least
# two tracks apart: the router cannot reach a pin at the edge of one macro
# past the M4 obstruction of a macro abutting it, and a gap under the M4
# spacing breaks the rules between the two obstructions.
set track_pitch 0.048
proc on_track {y} {
  global track_pitch
  return [expr {round($y / $track_pitch) * $track_pitch}]
}
set macro_gap [expr {2 * $track_pitch}]
set check_pitch [expr {ceil(($check_height + $macro_gap) / $track_pitch) * $track_pitch}]
set row_y [list [on_track [expr {$core_margin + $south_band}]]]
lappend row_y [on_track [expr {[lindex $row_y 0] + $data_height + $macro_gap}]]

set x0 $core_margin
set x_bank0_macro1 [expr {$x0 + $data_width + $bank_channel}]
set x_check_west [expr {$x_bank0_macro1 + $data_width}]
set x_check_east [expr {$x_check_west + $check_width + $check_channel}]
set x_bank1_macro0 [expr {$x_check_east + $check_width}]
set x_bank1_macro1 [expr {$x_bank1_macro0 + $data_width + $bank_channel}]

foreach row {0 1} {
  set y [lindex $row_y $row]
  foreach side {0 1} {
    set bank [expr {2 * $row + $side}]
    set macro0 [lindex $data_macros [expr {2 * $bank}]]
    set macro1 [lindex $data_macros [expr {2 * $bank + 1}]]
    if {$side == 0} {
      place_macro -macro_name [$macro0 getName] -location [list $x0 $y] -orientation MY -exact
      place_macro -macro_name [$macro1 getName] -location [list $x_bank0_macro1 $y] -orientation R0 -exact
    } else {
      place_macro -macro_name [$macro0 getName] -location [list $x_bank1_macro0 $y] -orientation MY -exact
      place_macro -macro_name [$macro1 getName] -location [list $x_bank1_macro1 $y] -orientation R0 -exact
    }

    # Check macros in a column across the boundary of the two rows: the
    # south row's below it, the north row's above it.
    foreach macro {0 1} {
      set check [lindex $check_macros [expr {2 * $bank + $macro}]]
      if {$row == 0} {
        set y_check [expr {[lindex $row_y 1] - (2 - $macro) * $check_pitch}]
      } else {
        set y_check [expr {[lindex $row_y 1] + $macro * $check_pitch}]
      }
      if {$side == 0} {
        place_macro -macro_name [$check getName] -location [list $x_check_west $y_check] -orientation MY -exact
      } else {
        place_macro -macro_name [$check getName] -location [list $x_check_east $y_check] -orientation R0 -exact
      }
    }
  }
}
foreach inst [concat $data_macros $check_macros] {
  $inst setPlacementStatus FIRM
  puts "slice floorplan: [$inst getName] [$inst getOrient] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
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
