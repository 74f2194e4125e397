# Swap every plain flop for its scan twin, with SE on scan_en. The scan
# inputs stay open until the chains are stitched after global placement.
# The synchronisers' flops have an asynchronous clear and no scan twin, so
# they keep their cells and stay off the chains.

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the level has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# dbInst swapMaster refuses masters with more pins, so each flop is made
# again under its own name with the same connections.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      incr kept
    }
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: no master $twin_name"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  $scan_inst setLocation {*}$location
  $scan_inst setOrient $orient
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setPlacementStatus $status
  }
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan swap: $swapped flops made scan flops, $kept flops and latches kept"
