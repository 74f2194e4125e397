# Repair against coupling among hardened blocks, left off where a level's
# settings say coupling_repair 0
if {[info exists coupling_repair] && !$coupling_repair} {
  set_signoff_parts -noise_cures 0
}
