set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc run_hook {name} {
  set hooks [env_or FLOW_HOOKS ""]
  if {$hooks ne "" && [info procs ::hook_$name] eq ""} {
    source $hooks
  }
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name
  }
}

proc normal_name {name} {
  return [string map [list . / \\ {}] $name]
}

proc stage_output {name} {
  return [file join $::env(STAGE_DIR) $name]
}

# libraries
set lib_dir $platform_dir/lib/NLDM
if {[env_or INPUT_DB ""] eq ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $platform_dir/lef/fakeram_256x64.lef
}

set slow_libs {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
  }
}
lappend slow_libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib
foreach lib $slow_libs {
  read_liberty $lib
}

# design
if {[env_or INPUT_DB ""] ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# constraints for both modes at the slow corner
# Stages that change the netlist read them afterwards, since exceptions on swapped cells would be dropped.
proc read_constraints {} {
  read_sdc -mode func $::env(SDC_FUNC)
  if {[env_or SDC_SHIFT ""] ne ""} {
    read_sdc -mode shift $::env(SDC_SHIFT)
    define_scene slow_func -mode func -liberty $::slow_libs
    define_scene slow_shift -mode shift -liberty $::slow_libs
    set_mode func
  }
  run_hook constraints
}
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
run_hook setup
