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
write_db $::env(BASE_DB)
