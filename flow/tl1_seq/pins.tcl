# Sequencer pins. Almost every port leaves by the north edge into the
# north band: from west to east the scan ports, the valids and results of
# slices 0 and 1, the lookup bus that all slices share, clock and reset,
# the request register's ports above the partition, the valids and results
# of slices 2 and 3, and the fill request for the fill unit at the east end.
# The edge is short for so many pins, so they take M3 and M5 in turn. The
# commit and the events leave south, for the response register and the
# register file.

# Bits of a bus that belong to the slices from first to last
proc slice_bits {base first last} {
  set bits [bus_ports $base]
  set per_slice [expr {[llength $bits] / 4}]
  return [lrange $bits [expr {$first * $per_slice}] [expr {($last + 1) * $per_slice - 1}]]
}

proc slice_pins {first last} {
  set pins {}
  foreach base {lk_valid inv_valid sl_hit sl_miss sl_victim sl_rc_fault sl_rc_race} {
    lappend pins {*}[slice_bits $base $first $last]
  }
  return $pins
}

set north [concat [bus_ports scan_en] [bus_ports scan_in] [bus_ports scan_out]]
lappend north {*}[slice_pins 0 1]
foreach base {lk_set lk_tag lk_lane_valid lk_lane_port lk_lane_bank inv_set} {
  lappend north {*}[bus_ports $base]
}
lappend north clk rst_n
foreach base {rq_valid rq_lane_valid rq_pending rq_addr issue_stop issue_flush} {
  lappend north {*}[bus_ports $base]
}
lappend north {*}[slice_pins 2 3]
foreach base {fill_req_valid fill_req_way fill_req_line fill_done} {
  lappend north {*}[bus_ports $base]
}

set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
spread_pins $north north [expr {0.02 * $die_width}] [expr {0.98 * $die_width}] {M5 M3}

set south {}
foreach base {commit_lane_en commit_valid commit_lane_valid event_fault event_race event_replay stopped} {
  lappend south {*}[bus_ports $base]
}
spread_pins $south south [expr {0.2 * $die_width}] [expr {0.8 * $die_width}] M5

check_pins_placed
