# SLVT share of each level and of the whole design, from the levels' DEFs.
# Arguments: the top's name and DEF, then each partition's name and DEF.

set limit 28.0

proc count_cells {file} {
  if {![file isfile $file]} {
    error "slvt share: no DEF $file"
  }
  set stream [open $file]
  set inside 0
  set cells 0
  set slvt 0
  set instances [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
      set inside 1
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set inside 0
      break
    }
    if {!$inside || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
      incr cells
      if {$flavour eq "SL"} {
        incr slvt
      }
    } else {
      dict incr instances $master
    }
  }
  close $stream
  if {$cells == 0} {
    error "slvt share: no standard cells in $file"
  }
  return [list $cells $slvt $instances]
}

lassign $argv top top_def
set partitions [lrange $argv 2 end]
lassign [count_cells $top_def] top_cells top_slvt blocks

set failed 0
proc share_row {ok name copies cells slvt} {
  global limit failed
  set share [expr {100.0 * $slvt / $cells}]
  if {!$ok || $share > $limit} {
    incr failed
    set mark FAIL
  } else {
    set mark pass
  }
  puts [format "%-5s %-10s %6s %9d %8d %7.1f%%" $mark $name $copies $cells $slvt $share]
}

puts [format "SLVT share of cells, at most %.0f%% at every level and overall" $limit]
puts [format "%-5s %-10s %6s %9s %8s %8s" "" level copies cells slvt share]
share_row 1 $top 1 $top_cells $top_slvt
set all_cells $top_cells
set all_slvt $top_slvt
foreach {name def} $partitions {
  lassign [count_cells $def] cells slvt
  set copies [expr {[dict exists $blocks $name] ? [dict get $blocks $name] : 0}]
  share_row [expr {$copies > 0}] $name $copies $cells $slvt
  set all_cells [expr {$all_cells + $copies * $cells}]
  set all_slvt [expr {$all_slvt + $copies * $slvt}]
  dict unset blocks $name
}

# Every block that the top places must be counted.
dict for {master copies} $blocks {
  if {![string match fake* $master]} {
    puts "FAIL  $master: $copies instances in $top_def and no DEF of its own"
    incr failed
  }
}
share_row 1 overall "" $all_cells $all_slvt
exit [expr {$failed > 0}]
