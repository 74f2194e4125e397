# Top power grid. The top's own rows have M1 and M2 rails with M5 and M6
# straps as in the partitions. M7 straps take the partitions' M6 supply pins
# and the bands' M6 straps, and M8 and M9 carry the supply from the bump
# array.

source [file join [file dirname [info script]] bumps.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set micron [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $micron}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $micron}]

# Supply pins of a partition's master, as {layer-less boxes} in microns
proc supply_pin_boxes {master net} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach mpin [[[[ord::get_db] findMaster $master] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    }
  }
  return $boxes
}

# M8 straps, as wide and dense as the deck allows (1 um between straps
# longer than 1 um, at most 2 um wide), at the slices' pin pitch halved while
# it stays above 5 um, so 5.664 um whether a slice has a pin pair every
# 11.3 um or every 5.7 um. Each
# VDD strap starts just above a slice VDD pin, and the VSS strap below it
# ends 1 um lower, so that both pins of a pair reach an M8 strap within
# about 0.3 um of M7.
set slice_pins [lsort -real [lmap box [supply_pin_boxes tl1_slice VDD] {
  expr {([lindex $box 1] + [lindex $box 3]) / 2}
}]]
set slice_pin_y [lindex $slice_pins 0]
set m8_pitch [expr {[lindex $slice_pins 1] - $slice_pin_y}]
while {$m8_pitch / 2 >= 5.0} {
  set m8_pitch [expr {$m8_pitch / 2}]
}
set m8_spacing 1.0
set m8_width [expr {$m8_pitch / 2 - $m8_spacing}]
set m8_above_pin 0.3
set slice [$block findInst u_slice0]
set slice_bottom [expr {double([[$slice getBBox] yMin]) / $micron}]
set m8_offset [expr {fmod($slice_bottom + $slice_pin_y + $m8_above_pin + $m8_width / 2 - $core_bottom, $m8_pitch)}]

# M9 straps, nine sets to the bump pitch, each VDD strap centred on a VDD
# bump column, so that every 16 um pad covers three straps of its own net
set m9_pitch [expr {round($bump_pitch / 9 * 1000) / 1000.0}]
set m9_width 1.76
set m9_offset [expr {fmod([lindex [dict get $bump_origins VDD] 0] - $core_left, $m9_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $upper_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 the default via arrays break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core grid's straps stop at the partitions' halo, as the rows do.
# With no halo, a VSS strap ran up to 0.17 um below the sequencer, beside
# one of its south-edge pins, which the router then could not reach cleanly.
#
# M7 over each partition in a grid of its own. The drop analysis draws a
# partition's current from the middle of each M6 supply pin, so two VSS and
# two VDD straps at the M7 width limit stand side by side across that
# centre line, 0.072 um apart, and take the current into V6 arrays on
# either side of it. Further out, a VDD and VSS pair every 10.8 um covers
# the rest of the pins.
set m7_width 0.544
set m7_spacing 0.072
set m7_set [expr {2 * ($m7_width + $m7_spacing)}]
foreach master {tl1_slice tl1_seq} {
  set pin_west inf
  set pin_east -inf
  foreach box [supply_pin_boxes $master VDD] {
    set pin_west [expr {min($pin_west, [lindex $box 0])}]
    set pin_east [expr {max($pin_east, [lindex $box 2])}]
  }
  set pin_centre [expr {($pin_west + $pin_east) / 2}]
  set centre_offset [expr {$pin_centre - $m7_set + ($m7_width + $m7_spacing) / 2}]
  set outer_offset [expr {fmod($pin_centre + $upper_strap_pitch / 2 - $m7_width, $upper_strap_pitch)}]
  puts [format "top grid: %s pins' centre line %.3f um, first centre strap at %.3f um" $master $pin_centre $centre_offset]

  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo $partition_halo
  add_pdn_stripe -grid $master -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_set -offset $centre_offset -number_of_straps 2 -starts_with GROUND
  add_pdn_stripe -grid $master -layer M7 -width $m7_width -spacing $m7_width \
    -pitch $upper_strap_pitch -offset $outer_offset -starts_with POWER
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $master -layers {M7 M8}
}

pdngen
