# Slice placement: the common stage, then the macros' write-data drivers
# spread out
#
# Each data and check macro bit of the write word is driven to every macro
# of the slice by one buffer, and placement gathers these buffers in a few
# rows beside the write-data registers. They switch the largest loads of the
# slice at every fill, and the static drop peaked among them, about 5 mV
# along the M5 straps between two M6 pins and 2.8 mV along the rails
# between two M5 pairs (sign-off run on the layout of commit b66102f,
# 0.90% against 0.6%). Padding on each side of every such driver keeps other
# cells and other drivers out of the sites beside it, so their current is
# drawn from more rails and more straps.

source [file join [file dirname [info script]] .. place.tcl]

# Sites of padding on each side of a write-data driver. A BUFx8 is 12 sites
# wide and a BUFx5 8, so a cluster of them covers three to five times the
# length of rows that it did.
set driver_padding 16

proc write_data_drivers {} {
  global block
  set drivers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram7_64x* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match wd_in* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          dict set drivers [[$other getInst] getName] 1
        }
      }
    }
  }
  return [dict keys $drivers]
}

set drivers [write_data_drivers]
if {[llength $drivers] == 0} {
  error "place: no write-data driver found"
}
set_placement_padding -instances [get_cells $drivers] -left $driver_padding -right $driver_padding
detailed_placement
check_placement
puts "place: [llength $drivers] write-data drivers padded by $driver_padding sites a side"

estimate_parasitics -placement
set summary [open $reports/place_summary.txt a]
puts $summary [format "spread_setup_wns_ps %.1f" [worst_slack -max]]
close $summary
puts [format "place: after spreading, setup_wns_ps %.1f" [worst_slack -max]]

write_stage 2_place
