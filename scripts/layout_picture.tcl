set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $macro_views/fakeregfile_128x64.lef
read_lef $macro_views/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# supply straps would hide the cells
save_image -width 4400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE)
