# Top power grid. The top's own rows have M1 and M2 rails with M5 and M6
# straps as in the partitions. M7 straps take the partitions' M6 supply pins
# and the bands' M6 straps, and M8 and M9 carry the supply from the bump
# array. The M9 straps are laid out from the bumps, so that every pad
# covers two straps of its own net.

source [file join [file dirname [info script]] bumps.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set micron [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $micron}]

# M9 straps under the pads
set m9_width 1.6
set m9_offset [expr {fmod($bump_strap_pitch - $core_left, $bump_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $upper_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$top_strap_pitch / 2 - 1.6}] -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_strap_pitch / 2 - $m9_width}] \
  -pitch $bump_strap_pitch -offset $m9_offset -starts_with POWER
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
# M7 over each partition in a grid of its own, a VDD and VSS pair astride
# the centre line of the partition's M6 supply pins. The drop analysis
# draws a partition's current from the middle of each pin, so the pair
# there keeps the pin's own resistance out of the path.
set m7_width 0.544
set m7_spacing 0.544
foreach master {tl1_slice tl1_seq} {
  set pin_west inf
  set pin_east -inf
  foreach mpin [[[[ord::get_db] findMaster $master] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_west [expr {min($pin_west, double([$box xMin]) / $micron)}]
      set pin_east [expr {max($pin_east, double([$box xMax]) / $micron)}]
    }
  }
  set pin_centre [expr {($pin_west + $pin_east) / 2}]
  set offset [expr {fmod($pin_centre - ($m7_width + $m7_spacing) / 2, $upper_strap_pitch)}]
  puts [format "top grid: %s pins' centre line %.3f um, M7 offset %.3f um" $master $pin_centre $offset]

  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo $partition_halo
  add_pdn_stripe -grid $master -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $upper_strap_pitch -offset $offset -starts_with POWER
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $master -layers {M7 M8}
}

pdngen
