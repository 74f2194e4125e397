# The base's routed top read from its DEF with the revision's partition
# abstracts, so that the sequencer's new ports exist on its instance. The
# database keeps no master of its own to update in place.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(BASE_DEF)

# A DEF carries no global connection rules, so the top's own are given
# again. Without them the late change's new cells and fillers kept their
# supply pins on no net (sign-off's drop analysis of the eco2 top, which
# could not count their current).
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
write_db $::env(BASE_DB)
