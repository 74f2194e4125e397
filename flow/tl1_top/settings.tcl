# Top settings by stage

# Floorplan. The outline is the plan's strip; the sequencer's centre sits
# under the request pins, the slices to either side of it, and the fill unit
# and register file take the east end.
set die_width 1000.08
set core_margin 1.08
# The south band carries about 1,500 east-west wires at its worst cuts,
# over slice 2, against some 1,850 tracks on M4 and M6 outside the straps
# at this height (81%).
set south_band 54.0
set north_band 32.4
set request_centre 443.2
set partition_gap 5.0
set west_margin_least 5.0
set east_region_least 20.0
set east_units {^u_(fill|regfile)\.|^u_reset\.(u_fill_sync\.|fill_stage|regfile_run)}
set request_units {^u_req_reg\.}
set request_reset_units {^u_reset\.(u_clk_sync\.|u_req_sync\.|req_stage|req_reg_stage)}
set fill_bus_width 160.0
set response_rows 10.8
set crossbar_window 120.0
set partition_halo {1.08 0.54}
set min_row_run 14.0
set tap_distance 25

# Pins
set request_pitch 0.192

# Power grid
set strap_pitch 5.4
set upper_strap_pitch 10.8
set top_strap_pitch 12.5

# Placement: the top's long buses run on the middle layers. The top's own
# chains end on the flops of their stripes nearest the scan pins.
set keep_threshold 1
# A low density spreads the bands' cells over more rows, so that their
# wires find tracks without detours.
set place_density 0.2
set scan_ends_in_stripe 1
set estimate_layers {M4 M5}

# Clock tree and repair
set clock_skew_limit 25
set clock_cluster_size 32
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set hold_margin 10
# Register clock's gate and its branches. The window is the specification's
# limit on skew between clk and reg_clk leaves that exchange data.
set reg_clk_gate_cell ICGx4_ASAP7_75t_SL
set far_branch_cell BUFx16f_ASAP7_75t_SL
set far_branch_step 130.0
set far_skew_limit 35.0
set tap_steps 8
set tree_delay_cell BUFx4_ASAP7_75t_SL
set tree_delay_step 22.0
set gate_clock_cell BUFx4f_ASAP7_75t_SL
# The tree's window is judged on placement wires. Routed, the far leaves
# came out 8 ps later at the slow corner on the layout of commit 4d81498.
set skew_routing_margin 8.0
set enable_margin 5.0
set enable_buffer_cell BUFx4f_ASAP7_75t_SL
# Port registers' clocks: on the routed database, a hop of a late port
# register's branch whose wire takes this much (ps) more than its distance
# needs gets a buffer of its own (port_clocks.tcl, from timing_eco.tcl).
# The limit is 5% of the period, 35.45 ps. The tree stage's placement
# wires had the port registers within 25.4 ps and the global routes'
# estimate within 83 ps, where the routed wires gave 70 (layout of commit
# 946129d), so neither is judged.
set port_clock_tolerance 10.0
set port_clock_detour 15.0
set port_clock_rounds 3
# The scan enable reaches every scan flop of the top and each partition's
# scan_en pin. The functional constraints hold it at 0, so design repair
# left its nets alone: 61 pins over the slew limit, up to 537 ps (sign-off
# run of commit 08e09d8).
set case_port_repair 1
# Repair on extracted wires after detailed routing, as in the slice. Its
# own reading priced only the nets near the worst slack exactly and read
# the top at -23.4 ps where the whole extraction after it read -46.2 ps
# (trial on the gated slice's views): every net is priced exactly.
set routed_repair_rounds 3
set routed_repair_exact 1
# Hold is repaired at the tree stage and on the extracted wires, not at
# global routing: the global routes' estimate of the clock put the port
# registers 83 ps apart where the routed tree had them within 20 ps, and
# with the 2,427 hold buffers that its hold repair added the route stage
# ended at -89.1 ps, without them at -46.2 ps (trials on the gated
# slice's views, before the timing ECO).
set global_route_hold_repair 0
# Then the paths that miss setup by less than this margin (ps) on
# sign-off's extraction get SLVT cells, a path a round (timing_eco.tcl)
set timing_eco_margin 3.0
# The registers that launch those paths take their SLVT twins too. On the
# layout of commit d2b2d48 the request register's flops into req_ready
# were the path's only LVT cells, and their twins gave it 11.6 ps.
set timing_eco_registers 1
# Output ports count as failing under a wider margin. Flat timing counts
# their budgets from the mean clock of every register, partitions' too,
# which came 26.2 ps before the top's own mean on the trial layout of
# commit 7178b9f, and read the fill port's address outputs at -27.7 ps
# through LVT cells alone, which the top's own timing passed.
set timing_eco_output_margin 26.0
set timing_eco_rounds 400
# Then, while a miss remains, up to this many rounds of setup and hold
# repair on sign-off's extraction, each routed and extracted again and
# followed by swaps. After the swaps alone the top built on the gated
# slice's views still missed by 18.8 ps on output and fill-bus paths whose
# cells were all SLVT already.
set timing_eco_repair_rounds 2
# In those rounds the hold cells on the fill and request ports' failing
# input paths are trimmed: on the top of commit 36b1391 they kept 17 to
# 29 ps of hold slack at FF on sign-off's extraction while setup missed by
# 11 ps, and sign-off read both within 1.5 ps of the route stage.
set hold_trim_ports {m_axi_* req_*}
# and so are those on every other failing path, wherever they stand on it
set hold_trim_paths 1
# A cell through which hold has less slack than this (ps, at any corner)
# keeps its flavour. Without it the swaps on the sequencer's path into the
# response register took the fast corner's hold from 8.4 to 2.8 ps.
set timing_eco_hold_guard 12.0

# No limit asks for buffers against coupling. Over the partitions' edges
# the repair on global routes put in about 24,000 of them, which overfilled
# the south band.
set coupling_repair 0

# Routing. The clock's trunk nets (those that reach no register or
# partition pin) run on M6 and M7, whose lower resistance brings the far
# slices' clock pins about 20 ps sooner than M4 and M5 do.
set signal_layers M2-M7
set clock_layers M6-M7
