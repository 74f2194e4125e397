# Top floorplan. The partitions stand in one row between the north band
# (request register, lookup and fill buses, clock trunk) and the south band
# (return crossbar, response register): slices 0 and 1, the sequencer under
# the request pins, then slices 2 and 3 mirrored, so that the lookup ports
# of every slice face the sequencer. The sequencer is shorter than a slice
# and hangs from the north band; the rows under it stay empty. The
# fill unit and the register file take the rows at the east end, by the AXI
# ports.

source [file join [file dirname [info script]] .. common.tcl]

set micron [$block getDbUnitsPerMicron]
proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

set slices {}
set sequencer ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tl1_slice {lappend slices [list [$inst getName] $inst]}
    tl1_seq {set sequencer $inst}
  }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 4 || $sequencer eq ""} {
  error "top floorplan: expected 4 slices and a sequencer"
}
set slice_width [um [[[lindex $slices 0] getMaster] getWidth]]
set partition_height [um [[[lindex $slices 0] getMaster] getHeight]]
set sequencer_width [um [[$sequencer getMaster] getWidth]]
set sequencer_height [um [[$sequencer getMaster] getHeight]]
if {$sequencer_height > $partition_height} {
  error "top floorplan: the sequencer is taller than a slice"
}

# Outline: the partitions' height with the two bands
set row_height 0.27
set core_height [expr {$south_band + $partition_height + $north_band}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Partition x on the M3 and M5 tracks of the top, so that the partitions'
# pins, which sit on their own tracks, meet the top's. A mirrored slice's
# pins count back from its east edge.
set track_step 0.144
proc on_tracks {x} {
  global track_step
  return [expr {round($x / $track_step) * $track_step}]
}
proc mirrored_on_tracks {x width} {
  set east [expr {round(($x + $width - 0.024) / 0.048) * 0.048 + 0.024}]
  return [expr {$east - $width}]
}

set y [expr {$core_margin + $south_band}]
set x_sequencer [on_tracks [expr {$request_centre - $sequencer_width / 2}]]
set x_slice1 [on_tracks [expr {$x_sequencer - $partition_gap - $slice_width}]]
set x_slice0 [on_tracks [expr {$x_slice1 - $partition_gap - $slice_width}]]
set x_slice2 [mirrored_on_tracks [expr {$x_sequencer + $sequencer_width + $partition_gap}] $slice_width]
set x_slice3 [mirrored_on_tracks [expr {$x_slice2 + $slice_width + $partition_gap}] $slice_width]
set west_margin [expr {$x_slice0 - $core_margin}]
set east_region [expr {$die_width - $core_margin - $x_slice3 - $slice_width - $partition_gap}]
puts [format "top floorplan: die %.3f x %.3f um, partitions %.3f x %.3f (slice) and %.3f (sequencer)" \
  $die_width $die_height $slice_width $partition_height $sequencer_width]
puts [format "top floorplan: west margin %.1f um, east region %.1f um" $west_margin $east_region]
if {$west_margin < $west_margin_least || $east_region < $east_region_least} {
  error "top floorplan: the partitions no longer fit the outline; widen it and write the pin orders again"
}

place_macro -macro_name [[lindex $slices 0] getName] -location [list $x_slice0 $y] -orientation R0 -exact
place_macro -macro_name [[lindex $slices 1] getName] -location [list $x_slice1 $y] -orientation R0 -exact
place_macro -macro_name [$sequencer getName] -location [list $x_sequencer [expr {$y + $partition_height - $sequencer_height}]] -orientation R0 -exact
place_macro -macro_name [[lindex $slices 2] getName] -location [list $x_slice2 $y] -orientation MY -exact
place_macro -macro_name [[lindex $slices 3] getName] -location [list $x_slice3 $y] -orientation MY -exact
foreach inst [concat $slices [list $sequencer]] {
  $inst setPlacementStatus FIRM
}

# Rows and taps. The channels between partitions are too narrow for rows,
# so they carry wires only.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $partition_halo 0] \
  -halo_width_y [lindex $partition_halo 1] \
  -row_min_width $min_row_run

# The rows under the sequencer stay empty. Cells there can be reached only
# through the column's mouth on the south band, and the placer had put
# crossbar lanes there, whose 1,032 bits then met in that mouth at 2,218%
# of its tracks.
set column_x0 [expr {$x_slice1 + $slice_width}]
set column_x1 $x_slice2
set column_y1 [expr {$y + $partition_height - $sequencer_height}]
set column_blockage [odb::dbBlockage_create $block [expr {round($column_x0 * $micron)}] [expr {round($y * $micron)}] \
  [expr {round($column_x1 * $micron)}] [expr {round($column_y1 * $micron)}]]

# The blockage is soft, so the rows keep their taps and repair may still put
# a buffer there; global placement keeps every cell out.
$column_blockage setSoft

source $flow_dir/scan_swap.tcl

# Placement regions, made once the flops are scan flops, because the swap
# makes each flop again and so drops it from any group
proc keep_in_region {name box members} {
  global block micron
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "top floorplan: %d cells kept in %s (%.1f %.1f %.1f %.1f)" [llength $members] $name {*}$box]
}

# The fill unit and the register file stay in the east region, by the AXI
# ports. Left free, the placer pulls them west after the slices they feed,
# and their port paths grow longer than the budgets.
set east_x [expr {$x_slice3 + $slice_width + $partition_gap}]
set members {}
foreach inst [$block getInsts] {
  if {[regexp $east_units [$inst getName]]} {
    lappend members $inst
  }
}
keep_in_region east_end [list $east_x $y [expr {$die_width - $core_margin}] [expr {$y + $partition_height}]] $members

# The fill bus stage halves the fill buses' run from the east region to
# slice 0, so it stands in the north band halfway between them.
set fill_bus_centre [expr {($x_slice0 + $slice_width / 2 + $east_x) / 2}]
set north_y [expr {$y + $partition_height}]
set members {}
foreach inst [$block getInsts] {
  if {[string match u_fill_bus.* [$inst getName]]} {
    lappend members $inst
  }
}
keep_in_region fill_bus [list [expr {$fill_bus_centre - $fill_bus_width / 2}] $north_y \
  [expr {$fill_bus_centre + $fill_bus_width / 2}] [expr {$north_y + $north_band}]] $members

# The main clk-domain reset synchroniser drives every partition's reset pin,
# along the north edges, in one cycle. From the east end its reach to slice
# 0 took 480 ps of buffers, so it stands in the north band above the
# sequencer, half that distance from the farthest partition. The request
# port's synchronisers, stage copies and take enables join it there, beside
# the request register whose enable they drive: left to the placer they stood 230 um
# east, by the reset pin, and that path missed setup by 139 ps (sign-off run
# of commit 08e09d8).
set members {}
foreach inst [$block getInsts] {
  if {[regexp $request_reset_units [$inst getName]]} {
    lappend members $inst
  }
}
keep_in_region clk_reset [list [expr {$request_centre - 20}] $north_y [expr {$request_centre + 20}] \
  [expr {$north_y + $north_band}]] $members

# Each lane of the response register stands in the lowest rows of the
# quarter of the south band above its pins, so that it drives them within
# the output budget. The regions act as fences for every other cell, so the
# crossbar stage and the enables' buffers keep the rest of the band, and the
# crossbar stage has a whole cycle to reach the register.
set quarter [expr {($die_width - 2 * $core_margin) / 4}]
set lane_members [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_rsp_reg\.data_q\\?\[([0-9]+)\\?\]} $name -> bit]} {
    dict lappend lane_members [expr {$bit / 256}] $inst
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend lane_members [expr {$bit / 256}] [$iterm getInst]
      }
    }
  } elseif {[regexp {^u_rsp_reg\.err_q\\?\[([0-9]+)\\?\]} $name -> lane]} {
    dict lappend lane_members $lane $inst
  }
}
foreach lane {0 1 2 3} {
  set x0 [expr {$core_margin + $lane * $quarter}]
  keep_in_region response_lane$lane [list $x0 $core_margin [expr {$x0 + $quarter}] [expr {$core_margin + $response_rows}]] \
    [lsort -unique [dict get $lane_members $lane]]
}

# Each lane of the crossbar stage, its merge gates and its flops, stands in
# a stripe of the south band of its own. Every lane runs from the slices'
# edge down to the response register, so a stripe costs no wire, and the
# band's east-west wires spread over its height. Left free, the placer put
# the whole crossbar in the rows along the partitions, and its wires
# detoured for tracks. The rows between stripes stay open to other cells,
# which a region keeps out.
#
# Within its stripe, a lane's flops and the gates that merge the two halves
# stand in a window about the sequencer's centre, so that the farthest slice
# of either half is about 430 um away. Left anywhere in the stripe, the
# placer pulled them towards their response lane: lane 0's flops stood 660
# um from slice 3's pins and missed setup by 127 ps (route of the top with
# the first crossbar stripes). Each half's own merge gates keep the rest of
# the stripe on their side, and the flops take a whole cycle to any
# response lane.
set stripe_gap 2.16
set stripe_height [expr {($south_band - $response_rows) / 4 - $stripe_gap}]
set window_west [expr {$request_centre - $crossbar_window / 2}]
set window_east [expr {$request_centre + $crossbar_window / 2}]
set window_members [dict create 0 {} 1 {} 2 {} 3 {}]
set half_members [dict create]
foreach lane {0 1 2 3} {
  foreach half {0 1} {
    dict set half_members $lane $half {}
  }
}
proc drivers_of {net_name} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "top floorplan: no net $net_name"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  return $drivers
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_xbar\.lane_data\\?\[([0-9]+)\\?\]} $name -> bit]} {
    set lane [expr {$bit / 256}]
  } elseif {[regexp {^u_xbar\.lane_(err|dbl)\\?\[([0-9]+)\\?\]} $name -> kind bit]} {
    set lane $bit
  } elseif {[regexp {^u_xbar\.lane_corr\\?\[([0-9]+)\\?\]} $name -> bit]} {
    set lane [expr {$bit / 2}]
  } else {
    continue
  }
  dict lappend window_members $lane $inst {*}[drivers_of [[[$inst findITerm D] getNet] getName]]
}
for {set bit 0} {$bit < 1024} {incr bit} {
  set lane [expr {$bit / 256}]
  foreach half {0 1} {
    set drivers [drivers_of "u_xbar.half_data\[[expr {$half * 1024 + $bit}]\]"]
    dict set half_members $lane $half [concat [dict get $half_members $lane $half] $drivers]
  }
}
foreach lane {0 1 2 3} {
  set y0 [expr {$core_margin + $response_rows + (3 - $lane) * ($stripe_height + $stripe_gap)}]
  set y1 [expr {$y0 + $stripe_height}]
  set window [lsort -unique [dict get $window_members $lane]]
  keep_in_region crossbar_lane$lane [list $window_west $y0 $window_east $y1] $window
  set west [lsort -unique [dict get $half_members $lane 0]]
  set east [lsort -unique [dict get $half_members $lane 1]]
  foreach inst $window {
    if {$inst in $west || $inst in $east} {
      error "top floorplan: [$inst getName] both merges a half and feeds a crossbar flop"
    }
  }
  keep_in_region crossbar_west$lane [list $core_margin $y0 $window_west $y1] $west
  keep_in_region crossbar_east$lane [list $window_east $y0 [expr {$die_width - $core_margin}] $y1] $east
}

source $flow_dir/$level/pins.tcl
source $flow_dir/$level/pdn.tcl

write_stage 1_floorplan
