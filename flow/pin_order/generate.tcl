#!/usr/bin/env tclsh
# Writes the pin-order files of the top's north and south edges, north.pins
# and south.pins beside this script, from the order that the interface
# fixes and the outline in the top's settings. Run it again whenever the
# outline changes: tclsh flow/pin_order/generate.tcl

set here [file dirname [file normalize [info script]]]
source [file join $here .. tl1_top settings.tcl]

# M5 tracks of the die: 48 nm apart from 12 nm
set track_pitch 0.048
set track_offset 0.012
proc on_track {x} {
  global track_pitch track_offset
  return [format %.3f [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]]
}

proc write_pins {file title pins} {
  global here die_width
  set stream [open [file join $here $file] w]
  puts $stream "# Glasgow-TL1 $title, west to east"
  puts $stream "# Written by generate.tcl beside this file, for a die [format %.3f $die_width] um wide."
  puts $stream "# order  port  x of the pin's centre from the die's west edge (um)  layer"
  set order 0
  foreach {port x} $pins {
    incr order
    puts $stream [format "%4d %-20s %9s M5" $order $port [on_track $x]]
  }
  close $stream
}

# North: the request in one group centred over the sequencer, lane 0 to
# lane 3 from west to east, then valid, lane valids and ready
set north {}
for {set bit 0} {$bit < 160} {incr bit} {
  lappend north "req_addr\[$bit\]"
}
lappend north req_valid
for {set lane 0} {$lane < 4} {incr lane} {
  lappend north "req_lane_valid\[$lane\]"
}
lappend north req_ready
set start [expr {$request_centre - ([llength $north] - 1) * $request_pitch / 2}]
set placed {}
set index 0
foreach port $north {
  lappend placed $port [expr {$start + $index * $request_pitch}]
  incr index
}
write_pins north.pins "north edge, quad request" $placed

# South: the filter's order, a quarter of the edge for each lane: its 256
# data bits ascending, then its error and valid bits. rsp_valid stands at
# the centre, between lanes 1 and 2, as near as it can be to every lane.
set quarter [expr {$die_width / 4}]
set placed {}
for {set lane 0} {$lane < 4} {incr lane} {
  set pins {}
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend pins "rsp_data\[[expr {256 * $lane + $bit}]\]"
  }
  lappend pins "rsp_err\[$lane\]" "rsp_lane_valid\[$lane\]"
  set step [expr {$quarter / ([llength $pins] + 1)}]
  set index 0
  foreach port $pins {
    incr index
    lappend placed $port [expr {$lane * $quarter + $index * $step}]
  }
  if {$lane == 1} {
    lappend placed rsp_valid [expr {2 * $quarter}]
  }
}
write_pins south.pins "south edge, quad response" $placed
