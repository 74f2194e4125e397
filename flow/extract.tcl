# Extraction of a routed DEF by OpenROAD's extractor, the one that sign-off
# runs, for timing repair that has to read long nets as sign-off does. Run
# in openroad with LEFS, DEF, KIT_RC_DIR (the kit's folder of wire settings
# and rules) and SPEF_OUT set.
#
# The place-and-route tool's own extraction spreads a long net's coupling
# along the wire, while this one puts it on few nodes; on the top's
# longest nets that read up to 7 ps a stage better than sign-off (layout of
# commit 946129d).

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The kit's technology LEF gives the cut layers no resistance. Its wire
# settings give one for each cut layer, in kilohms; the database takes ohms.
set tech [ord::get_db_tech]
set handle [open $::env(KIT_RC_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "extract: the kit's wire settings name a cut layer $name that the technology lacks"
    }
    $layer setResistance [expr {1000.0 * $kilohms}]
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  error "extract: the kit's wire settings give no cut layer a resistance"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RC_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
