source [file join [file dirname [info script]] port_budgets.tcl]

read_liberty -max $::env(MODEL_MAX)
read_liberty -min $::env(MODEL_MIN)
read_verilog $::env(MODEL_TOP)
link_design handoff_top
read_sdc $::env(MODEL_SDC)
report_checks -path_delay min_max -digits 1 -format end -group_path_count 1
port_budgets $::env(MODEL_BUDGETS)
puts "MODEL TIMED"
