# Verilog netlist of a stitched layout, for the scan shift simulation

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

# Taps, fillers and decaps have no signal pins and no simulation model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  }
}
puts "scan netlist: left out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
