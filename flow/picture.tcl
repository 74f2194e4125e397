# Picture of a stage from its DEF, drawn by OpenROAD
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46} {
  read_lef $platform/lef/$master.lef
}
if {[info exists ::env(BLOCKS)]} {
  foreach master $::env(BLOCKS) {
    foreach folder $::env(BLOCK_VIEWS) {
      if {[file exists $folder/$master.lef]} {
        read_lef $folder/$master.lef
      }
    }
  }
}
read_def $::env(DEF)

# Cells, macros and pins; the supply grid, the taps and the placement
# regions would hide them.
# A pixel is 0.15 um in a partition and 0.25 um at the top; cells much
# narrower than a pixel are left out of the picture.
set resolution [expr {[info exists ::env(BLOCKS)] ? 0.25 : 0.15}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {Misc/Regions false} \
  $::env(PICTURE)
