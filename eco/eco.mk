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

