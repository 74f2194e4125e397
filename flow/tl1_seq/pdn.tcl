# Sequencer power grid: M1 and M2 rails, M5 and M6 straps, supply pins on
# M6. The register files take their M4 supply pins from dense M5 straps of
# their own.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel between the register-file columns, where the rows end at the
# macros' halo
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_centre [expr {($core_left + $core_right) / 2}]
set channel_west $core_left
set channel_east $core_right
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {double([$box xMin]) / $micron - [lindex $macro_halo 0]}]
  set east [expr {double([$box xMax]) / $micron + [lindex $macro_halo 0]}]
  if {($west + $east) / 2 < $core_centre} {
    set channel_west [expr {max($channel_west, $east)}]
  } else {
    set channel_east [expr {min($channel_east, $west)}]
  }
}

# Core M5 straps in pairs, the first pair on the channel's west end and the
# last on its east end. A row that ran on past its last strap would feed
# the clock buffers beside the register files through its thin rails alone.
set strap_width 0.12
set strap_spacing 0.072
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set span [expr {$channel_east - $channel_west - $pair_width}]
set core_strap_pitch [expr {floor($span / ceil($span / $strap_pitch) * 1000) / 1000}]
set core_strap_offset [expr {fmod($channel_west + $strap_width / 2 - $core_left, $core_strap_pitch)}]
puts [format "sequencer grid: channel %.3f to %.3f um, M5 pairs every %.3f um from %.3f um" \
  $channel_west $channel_east $core_strap_pitch [expr {$core_left + $core_strap_offset}]]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pin_strap_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register-file straps, a VSS and VDD pair astride the macro's centre line.
# The drop analysis draws a macro's current from the middle of each of its
# supply pins, and the thin M4 pin between there and the nearest strap
# would otherwise take half the drop.
set macro_master [[ord::get_db] findMaster fakeregfile_32x46]
set macro_width [expr {double([$macro_master getWidth]) / $micron}]
set macro_strap_width 0.312
set macro_strap_spacing 0.072
set macro_strap_offset [expr {fmod(($macro_width - $macro_strap_width - $macro_strap_spacing) / 2, $macro_strap_pitch)}]

define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
