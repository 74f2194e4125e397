# Slice settings by stage

# Floorplan
set utilization_target 0.56
set placement_growth 1.05
set core_margin 1.08
set south_band 16.2
set tag_strip 38.0
set macro_halo {1.08 0.54}
set min_row_run 14.0
set bank_channel_least 21.0
set tap_distance 25

# Power grid: core M5 pairs at most this far apart in the channels, and
# 2.7 um over the macro columns. At 5.4 um in the channels the drop peaked
# at 0.80% midway between two pairs and two M6 pins in the west bank
# channel's north row, 40% of it along the M1 and M2 rails to the pair and
# 30% along M5 to the pin (sign-off run on the layout of commit d53f2de).
# At 3.6 um the rails' part falls with the square of the distance and the
# M5 part with each pair's current.
set strap_pitch 3.6
set band_strap_pitch 2.7

# Placement
set keep_threshold 0
set place_density 0.62
# Setup repair at placement took out inv_valid's port buffer, which the
# sign-off's electrical check asks for (sign-off run of commit c55b6f2).
set keep_port_buffers 1

# Clock tree and repair
set clock_skew_limit 25
set clock_cluster_size 32
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set hold_margin 10

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Rounds of repair on extracted wires after detailed routing. The router's
# detours cost the lane paths up to 35 ps against the global route's
# estimate, and the slew of a few long crossing nets passed the limit.
set routed_repair_rounds 3
# Then the paths that miss setup by less than this margin (ps) on
# sign-off's extraction get SLVT cells, a path a round (timing_eco.tcl);
# the input path from dw_valid missed by 4.2 ps there after a route stage
# that read 2.6 ps (layout with M5 pairs every 3.6 um in the channels).
# A cell through which hold has less slack than the guard (ps) keeps its
# flavour.
set timing_eco_margin 3.0
set timing_eco_rounds 40
set timing_eco_hold_guard 10.0
