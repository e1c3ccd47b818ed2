# window time-out ECO on the routed layout of release 1.2

# base: the committed netlist of the release through the unchanged flow
BASE_NETLIST = build/base/tqm.v
BASE_BUILD ?= build/base_flow

$(BASE_NETLIST): eco/base_tqm.v.gz
	@mkdir -p $(dir $@)
	gzip -dc $< > $@

.PHONY: base-netlist base
base-netlist: $(BASE_NETLIST)

base: $(BASE_NETLIST)
	$(MAKE) --no-print-directory route NETLIST=$(BASE_NETLIST) BUILD=$(BASE_BUILD)

# the change: the RTL patch applied to a copy of rtl/, synthesized by the project's script
ECO = build/eco
ECO_RTL = $(ECO)/rtl
ECO_SYNTH = $(ECO)/synth
ECO_RTL_PATCH = eco/window_timeout_rtl.patch

$(ECO)/rtl.sum: $(RTL) $(ECO_RTL_PATCH) FORCE
	$(content_sum)

$(ECO_RTL)/tqm.sv: $(ECO)/rtl.sum
	rm -rf $(ECO_RTL)
	cp -r rtl $(ECO_RTL)
	patch -p1 -d $(ECO) --no-backup-if-mismatch < $(ECO_RTL_PATCH)

$(ECO_SYNTH)/inputs.sum: $(ECO)/rtl.sum tools/synth.tcl $(SDC_FUNC) FORCE
	$(content_sum)

$(ECO_SYNTH)/tqm.v: $(ECO_SYNTH)/inputs.sum $(ECO_RTL)/tqm.sv
	RTL_DIR=$(ECO_RTL) $(SYNTH) $(ECO_SYNTH) > $(ECO_SYNTH)/synth.log 2>&1

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO_RTL)/tqm.sv
eco-synth: $(ECO_SYNTH)/tqm.v

# The testbench change joins as eco/window_timeout_tb.patch once it is final; until then the
# copy in build/eco/tb is the unchanged bench.
ECO_TB = $(ECO)/tb
ECO_TB_PATCH = eco/window_timeout_tb.patch

$(ECO)/tb.sum: $(wildcard tb/*.sv tb/netlist/*.sv) $(wildcard $(ECO_TB_PATCH)) FORCE
	$(content_sum)

$(ECO_TB)/tqm_tb.sv: $(ECO)/tb.sum
	rm -rf $(ECO_TB)
	cp -r tb $(ECO_TB)
	if [ -f $(ECO_TB_PATCH) ]; then patch -p1 -d $(ECO) --no-backup-if-mismatch < $(ECO_TB_PATCH); fi

.PHONY: eco-tb
eco-tb: $(ECO_TB)/tqm_tb.sv
