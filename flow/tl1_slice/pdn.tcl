# Slice power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6.
# The M5 straps run on over the macros and take their M4 supply pins.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Row ends. Rows stop at the halo of every macro, data and check alike, so
# they end on both sides of the bank channels, the check channel and the
# check column. The data macros of the two rows stand in full-height
# columns, under which no row ends.
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set halo_x [lindex $macro_halo 0]
set spans {}
set data_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set span [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
  lappend spans $span
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend data_spans $span
  }
}
set strap_width 0.216
set strap_spacing 0.072
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set row_starts [list $core_left]
set row_ends [list $core_right]
foreach span $spans {
  lappend row_ends [expr {[lindex $span 0] - $halo_x}]
  lappend row_starts [expr {[lindex $span 1] + $halo_x}]
}

# Core M5 pairs: one on every row end, then more evenly spaced between
# them, at no more than the strap pitch in the channels and half of it over
# the macro columns. A row that ran on past its last strap would feed the
# repair buffers at its end through its thin rails alone. Over the macros
# the pairs serve the south band and the tag strip, whose rows next to the
# macros hold clusters of large repair buffers, and take no channel tracks.
set pairs {}
foreach x [concat $row_starts $row_ends] {
  set pair [expr {[lsearch -exact -real $row_ends $x] >= 0 ? $x - $pair_width : $x}]
  if {$pair < $core_left - 1e-6 || $pair + $pair_width > $core_right + 1e-6} {
    continue
  }

  # The grid takes the first strap's centre as its offset and wants the
  # whole pair a strap's width inside the core.
  set pair [expr {min($pair, $core_right - $pair_width - $strap_width)}]
  set covered 0
  foreach span $data_spans {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend pairs $pair
  }
}
set pairs [lsort -unique -real $pairs]
set filled {}
foreach west [lrange $pairs 0 end-1] east [lrange $pairs 1 end] {
  lappend filled $west
  set pitch $strap_pitch
  set middle [expr {($west + $east) / 2}]
  foreach span $data_spans {
    if {$middle > [lindex $span 0] && $middle < [lindex $span 1]} {
      set pitch $band_strap_pitch
    }
  }
  set count [expr {int(ceil(($east - $west) / $pitch))}]
  for {set i 1} {$i < $count} {incr i} {
    lappend filled [expr {$west + ($east - $west) * $i / $count}]
  }
}
lappend filled [lindex $pairs end]
puts [format "slice grid: %d M5 pairs, %d of them on row ends" [llength $filled] [llength $pairs]]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach pair $filled {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$pair + $strap_width / 2 - $core_left}] -number_of_straps 1
}

# M6 pins, one pair astride the middle of each check macro, which is where
# the drop analysis draws the macro's current. The pitch is that of the
# stacked check macros, about 11.3 um, so M6 keeps as many tracks over the
# data macros as before.
set check_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x21"} {
    set box [$inst getBBox]
    lappend check_bottoms [expr {double([$box yMin]) / $micron}]
    set check_height [expr {double([$box dy]) / $micron}]
  }
}
set check_bottoms [lsort -unique -real $check_bottoms]
set pin_strap_pitch [expr {[lindex $check_bottoms 1] - [lindex $check_bottoms 0]}]
set pin_strap_width 0.288
set pin_strap_spacing 0.096
set check_middle [expr {[lindex $check_bottoms 0] + $check_height / 2}]
set pin_offset [expr {fmod($check_middle - $pin_strap_spacing / 2 - $pin_strap_width / 2 - $core_bottom, $pin_strap_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $pin_strap_width -spacing $pin_strap_spacing -pitch $pin_strap_pitch \
  -offset $pin_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Over the macros only M5 and M6 are left for signals, and M6 carries the
# lane data between the channels, so M6 stays sparse on the whole slice. A
# macro grid holds M5 alone: with an M6 of its own it would
# be an island, cut from the core's M6. The macros draw their current from
# the middle of their M4 pins, so a strap pair stands astride each macro's
# centre line, and the check macros, which draw the most for their size,
# get wide straps every 1.08 um.
define_pdn_grid -name data_macros -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {0 0 0 0}
add_pdn_stripe -grid data_macros -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.269
add_pdn_connect -grid data_macros -layers {M4 M5}
add_pdn_connect -grid data_macros -layers {M5 M6}

define_pdn_grid -name check_macros -voltage_domains CORE -macro -cells {fakeram7_64x21} -halo {0 0 0 0}
add_pdn_stripe -grid check_macros -layer M5 -width 0.312 -spacing 0.072 -pitch 1.08 -offset 2.563
add_pdn_connect -grid check_macros -layers {M4 M5}
add_pdn_connect -grid check_macros -layers {M5 M6}

pdngen
