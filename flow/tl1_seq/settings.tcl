# Sequencer settings by stage

# Floorplan
set utilization_target 0.60
# The specification measures utilization on the placed design, before the
# clock tree. Placement adds about an eighth to the netlist's cell area (the
# layout of commit 7140284 placed 585.9 um2 from 524.5 um2 of netlist with
# scan flops), and the routed cells come to about 65% of this core.
set cell_growth 1.12
# The die-area goal of the sequencer's limits
set die_area_goal 1650.0
set core_margin 1.08
set macro_halo {1.08 0.54}
set min_row_run 14.0
set tap_distance 25
# Rows under the register files for the issue control and the commit
# outputs. A taller core with the same area put the control 41 um below the
# slices' result pins and failed setup on those paths.
set south_rows 10.8

# Pins: the north edge's pins take M3 and M5 in turn, three M5 or four M3
# tracks apart on each layer
set pin_pitch 0.072

# Power grid: core M5 pairs at most this far apart, M6 pins, register-file
# straps
set strap_pitch 3.0
set pin_strap_pitch 2.7
set macro_strap_pitch 1.08

# Placement
set keep_threshold 1
set place_density 0.66

# Clock tree and repair
set clock_skew_limit 25
set clock_cluster_size 32
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set hold_margin 10

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# The route stage's last setup repair on sign-off's extraction
# (timing_eco.tcl): paths under this margin (ps) get SLVT cells, a path a
# round, and a cell through which hold has less slack than the guard (ps)
# keeps its flavour
set timing_eco_margin 3.0
set timing_eco_rounds 40
set timing_eco_hold_guard 10.0
