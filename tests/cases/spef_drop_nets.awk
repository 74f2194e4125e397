# Copy a SPEF with every fiftieth net left out, so that the nets' loads
# have no wires.
# usage: awk -f spef_drop_nets.awk IN.spef > OUT.spef

/^\*D_NET / {
  nets++
  dropping = (nets % 50 == 0)
  if (dropping) {
    dropped++
  }
}

!dropping {
  print
}

/^\*END/ {
  dropping = 0
}

END {
  if (dropped == 0) {
    print "spef_drop_nets: no net left out" > "/dev/stderr"
    exit 1
  }
  printf "spef_drop_nets: %d of %d nets left out\n", dropped, nets > "/dev/stderr"
}
