# Bump array over the top, an integration assumption: each rail's bumps
# stand 50 um apart in both directions, the VSS array 25 um off the VDD
# array in x and y, each on a 16 um pad.
#
# Run alone on the top's DEF (tclsh bumps.tcl DEF), it prints the [power]
# table of the top's sign-off configuration: each bump as points on the M9
# straps of its net under its pad.

set bump_pitch 50.0
set bump_pad 16.0
set bump_origins {VDD {25.0 25.0} VSS {50.0 50.0}}

# Points along each strap under a pad, from its centre
set bump_point_steps {-6.0 -3.0 0.0 3.0 6.0}

# Die and M9 straps of each net from the DEF
proc read_m9_straps {def_file} {
  set units 1000.0
  set die {}
  set straps [dict create VDD {} VSS {}]
  set net ""
  set in_special 0
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
      set units [expr {double($value)}]
    } elseif {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
      set die [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / $units}}]
    } elseif {[regexp {^SPECIALNETS} $line]} {
      set in_special 1
    } elseif {[regexp {^END SPECIALNETS} $line]} {
      set in_special 0
    } elseif {$in_special && [regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    } elseif {$in_special && [dict exists $straps $net] &&
              [regexp {M9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> width x0 y0 x1 y1] &&
              $x0 == $x1} {
      dict lappend straps $net [list [expr {$x0 / $units}] [expr {$y0 / $units}] [expr {$y1 / $units}] \
        [expr {$width / $units}]]
    }
  }
  close $channel
  dict for {name list} $straps {
    dict set straps $name [lsort -real -index 0 $list]
  }
  if {$die eq ""} {
    error "bumps: no DIEAREA in $def_file"
  }
  return [list $die $straps]
}

proc print_power_table {def_file} {
  global bump_pitch bump_pad bump_origins bump_point_steps
  lassign [read_m9_straps $def_file] die straps
  lassign $die die_left die_bottom die_right die_top
  set half [expr {$bump_pad / 2}]
  puts "\[power\]"
  dict for {net origin} $bump_origins {
    lassign $origin x_first y_first
    set bumps 0
    puts "sources.$net = \["
    for {set y $y_first} {$y + $half <= $die_top} {set y [expr {$y + $bump_pitch}]} {
      for {set x $x_first} {$x + $half <= $die_right} {set x [expr {$x + $bump_pitch}]} {
        set points {}
        foreach strap [dict get $straps $net] {
          lassign $strap strap_x strap_bottom strap_top strap_width
          if {abs($strap_x - $x) + $strap_width / 2 > $half} {
            continue
          }
          if {$strap_bottom > $y - $half || $strap_top < $y + $half} {
            continue
          }
          foreach step $bump_point_steps {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step}]]
          }
        }
        if {$points eq ""} {
          error [format "bumps: no %s strap under the pad at (%.1f, %.1f)" $net $x $y]
        }
        puts "  [join $points {, }],"
        incr bumps
      }
    }
    puts "\]"
    puts stderr "bumps: $bumps $net bumps"
  }
}

if {[info exists ::argv0] && [file tail $::argv0] eq "bumps.tcl"} {
  if {[llength $::argv] != 1} {
    puts stderr "usage: tclsh bumps.tcl DEF"
    exit 2
  }
  print_power_table [lindex $::argv 0]
}
