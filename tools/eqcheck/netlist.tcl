set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeram_256x64.lef

read_def $env(LAYOUT_DEF)
write_verilog $env(LAYOUT_NETLIST)
