# Sequencer settings by stage

# Floorplan
set utilization_target 0.60
set core_margin 1.08
set macro_halo {1.08 0.54}
set min_row_run 14.0
set tap_distance 25
set south_rows_least 5.4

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
