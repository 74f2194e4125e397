# Slice pins. The lookup and result pins sit at the east end of the north
# edge, which faces the sequencer in slices 0 and 1 and, mirrored, in slices
# 2 and 3. The fill buses take the middle of that edge above the macros,
# scan its west end. Lanes leave on the south edge in the order of the
# response pins: lane 0 west to lane 3 east, data ascending, then status.

set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
proc span {from to} {
  global die_width
  return [list [expr {$from * $die_width}] [expr {$to * $die_width}]]
}

# North edge
set scan_pins [concat [bus_ports scan_en] [bus_ports scan_in] [bus_ports scan_out]]
spread_pins $scan_pins north {*}[span 0.02 0.08] M5

set fill_pins {}
foreach base {dw_valid dw_bank dw_set dw_way dw_check dw_data tw_valid tw_set tw_way tw_tag tw_flip tw_flip_copy tw_flip_bit} {
  lappend fill_pins {*}[bus_ports $base]
}
spread_pins $fill_pins north {*}[span 0.10 0.47] M5

spread_pins {clk rst_n} north {*}[span 0.49 0.52] M5

# The re-check results leave from registers beside the shadow compare,
# about 70 um from the west edge, so their pins open the lookup group
# rather than close it 125 um further east.
set lookup_pins {}
foreach base {rc_fault rc_race inv_valid inv_set lk_valid lk_set lk_tag lk_lane_valid lk_lane_port lk_lane_bank lk_hit lk_miss lk_victim} {
  lappend lookup_pins {*}[bus_ports $base]
}
spread_pins $lookup_pins north {*}[span 0.55 0.97] M5

# South edge, a quarter for each lane
set lane_data [bus_ports lane_data]
set lane_bits [expr {[llength $lane_data] / 4}]
foreach lane {0 1 2 3} {
  set pins [lrange $lane_data [expr {$lane * $lane_bits}] [expr {($lane + 1) * $lane_bits - 1}]]
  lappend pins "lane_err\[$lane\]" "lane_dbl\[$lane\]" "lane_corr\[[expr {2 * $lane}]\]" "lane_corr\[[expr {2 * $lane + 1}]\]" "lane_valid\[$lane\]"
  spread_pins $pins south {*}[span [expr {0.02 + 0.24 * $lane}] [expr {0.02 + 0.24 * ($lane + 1)}]] M5
}

check_pins_placed
