# Repair against coupling among hardened blocks, left off where a level's
# settings say coupling_repair 0
if {[info exists coupling_repair] && !$coupling_repair} {
  set_signoff_parts -noise_cures 0
}

# Design repair of the nets behind ports under case analysis (the scan
# enable in the functional constraints), which the router's repair leaves
# alone unless asked, where a level's settings say case_port_repair 1
if {[info exists case_port_repair] && $case_port_repair} {
  lappend repair_design_args -case_ports
}
