# place and route
FLOW_CPUS ?= 0-7
PNR = taskset -c $(FLOW_CPUS) laypnr -threads 8 -no_splash -exit
PNR_LOG = -log
FLOW_HOOKS = tools/pnr_hooks.tcl

# synthesis
SYNTH = taskset -c $(FLOW_CPUS) gatesyn tools/synth.tcl
