# Top pins. North and south take the positions of the pin-order files,
# which are the neighbours' copies. The east edge has the clock and resets
# by the north band, where the clock trunk starts, then the AXI4 fill port
# and the AXI4-Lite port with its interrupt; the scan ports are on the west
# edge.

set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $micron}]

foreach {edge file} {north north.pins south south.pins} {
  set stream [open $flow_dir/pin_order/$file]
  foreach line [split [read $stream] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line order port x layer
    set y [expr {$edge eq "north" ? $die_top : 0.0}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  close $stream
}

proc height_span {from to} {
  global die_top
  return [list [expr {$from * $die_top}] [expr {$to * $die_top}]]
}

# East edge, listed from south to north
set lite_pins {}
foreach base {s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb
              s_axil_bvalid s_axil_bready s_axil_bresp s_axil_arvalid s_axil_arready s_axil_araddr
              s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp irq} {
  lappend lite_pins {*}[bus_ports $base]
}
spread_pins $lite_pins east {*}[height_span 0.28 0.48] M4

set fill_pins {}
foreach base {m_axi_rvalid m_axi_rready m_axi_rdata m_axi_rresp m_axi_rlast
              m_axi_arvalid m_axi_arready m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arcache m_axi_arprot} {
  lappend fill_pins {*}[bus_ports $base]
}
spread_pins $fill_pins east {*}[height_span 0.52 0.88] M4

spread_pins {reg_rst_n rst_n reg_clk_en clk} east {*}[height_span 0.92 0.98] M4

# West edge
set scan_pins [concat [bus_ports scan_en] [bus_ports scan_in] [bus_ports scan_out]]
spread_pins $scan_pins west {*}[height_span 0.35 0.65] M4

check_pins_placed
