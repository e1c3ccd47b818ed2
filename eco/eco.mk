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

# the testbench change, applied to a copy of tb/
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

# The base's folder holds final.odb, final.def and scan_chains.txt. By default it is the base
# rebuilt from the committed netlist; ECO_BASE names another, such as the release's own.
ECO_BASE ?= $(BASE_BUILD)
ECO_STAGE_ENV = SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) FLOW_HOOKS=$(abspath $(FLOW_HOOKS))
ECO_STAGE_FILES = $(SETUP) flow/eco_settings.tcl flow/eco_common.tcl flow/scan.tcl flow/hold.tcl
ECO_SCAN_SWAP = $(shell echo 'source flow/settings.tcl; puts $$scan_swap' | FLOW_HOME=$(FLOW_HOME) tclsh)
ECO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*

$(BASE_BUILD)/final.odb: $(BASE_NETLIST)
	$(MAKE) --no-print-directory route NETLIST=$(BASE_NETLIST) BUILD=$(BASE_BUILD)

$(BASE_BUILD)/scan_chains.txt: $(BASE_BUILD)/final.odb
	cp $(BASE_BUILD)/4_place/scan_chains.txt $@

# area recovery on the base
$(ECO)/9_area/inputs.sum: $(ECO_BASE)/final.odb $(SDC_FUNC) $(SDC_SHIFT) $(ECO_STAGE_FILES) flow/eco_area.tcl FORCE
	$(content_sum)

$(ECO)/9_area/9_area.odb: $(ECO)/9_area/inputs.sum
	$(ECO_STAGE_ENV) INPUT_DB=$(abspath $(ECO_BASE)/final.odb) STAGE_DIR=$(dir $@) \
	  $(PNR) $(PNR_LOG) $(dir $@)area.log flow/eco_area.tcl > /dev/null

# the patch: the difference of the new netlist against the recovered layout
$(ECO)/dump/layout.txt: $(ECO)/9_area/9_area.odb scripts/netlist_dump.tcl
	@mkdir -p $(dir $@)
	DUMP_DEF=$(ECO)/9_area/9_area.def DUMP_FILE=$@ $(OPENROAD) -no_splash -exit -threads 4 scripts/netlist_dump.tcl \
	  > $(ECO)/dump/layout.log 2>&1

$(ECO)/dump/new.txt: $(ECO_SYNTH)/tqm.v scripts/netlist_dump.tcl
	@mkdir -p $(dir $@)
	DUMP_NETLIST=$(ECO_SYNTH)/tqm.v DUMP_FILE=$@ $(OPENROAD) -no_splash -exit -threads 4 scripts/netlist_dump.tcl \
	  > $(ECO)/dump/new.log 2>&1

$(ECO)/patch.txt: $(ECO)/dump/layout.txt $(ECO)/dump/new.txt $(ECO_BASE)/scan_chains.txt scripts/eco_diff.py
	python3 scripts/eco_diff.py --layout $(ECO)/dump/layout.txt --new $(ECO)/dump/new.txt --liberty '$(ECO_LIBERTY)' \
	  --chains $(ECO_BASE)/scan_chains.txt --scan-swap "$(ECO_SCAN_SWAP)" --inserted 'scan_out*' \
	  --patch $@ --chains-out $(ECO)/patch_chains.txt > $(ECO)/diff.log
	@grep '^eco_diff' $(ECO)/diff.log

$(ECO)/9_patch/inputs.sum: $(ECO)/9_area/9_area.odb $(ECO)/patch.txt $(ECO_STAGE_FILES) flow/eco_patch.tcl FORCE
	$(content_sum)

$(ECO)/9_patch/9_patch.odb: $(ECO)/9_patch/inputs.sum
	$(ECO_STAGE_ENV) INPUT_DB=$(abspath $(ECO)/9_area/9_area.odb) ECO_PATCH=$(abspath $(ECO)/patch.txt) \
	  ECO_CHAINS=$(abspath $(ECO)/patch_chains.txt) STAGE_DIR=$(dir $@) \
	  $(PNR) $(PNR_LOG) $(dir $@)patch.log flow/eco_patch.tcl > /dev/null

# repair on the extracted wires, fill and the final database
$(ECO)/9_eco/inputs.sum: $(ECO)/9_patch/9_patch.odb $(SDC_FUNC) $(SDC_SHIFT) $(ECO_STAGE_FILES) flow/eco_timing.tcl FORCE
	$(content_sum)

$(ECO)/final.def: $(ECO)/9_eco/inputs.sum
	$(ECO_STAGE_ENV) INPUT_DB=$(abspath $(ECO)/9_patch/9_patch.odb) STAGE_DIR=$(ECO)/9_eco/ \
	  $(PNR) $(PNR_LOG) $(ECO)/9_eco/eco.log flow/eco_timing.tcl > /dev/null
	cp $(ECO)/9_eco/final.odb $(ECO)/final.odb
	cp $(ECO)/9_eco/final.v $(ECO)/final.v
	cp $(ECO)/9_eco/final.spef $(ECO)/final.spef
	cp $(ECO)/9_patch/scan_chains.txt $(ECO)/scan_chains.txt
	cp $(ECO)/9_eco/final.def $@

$(ECO)/gds.sum: $(ECO)/final.def scripts/make_gds.py FORCE
	$(content_sum)

$(ECO)/final.gds: $(ECO)/gds.sum
	klayout -b -r scripts/make_gds.py -rd def_file=$(ECO)/final.def -rd gds_file=$@ -rd root=$(CURDIR) > $(ECO)/gds.log 2>&1

.PHONY: eco-area eco-patch eco eco-gds
eco-area: $(ECO)/9_area/9_area.odb
eco-patch: $(ECO)/9_patch/9_patch.odb
eco: $(ECO)/final.def
eco-gds: $(ECO)/final.gds

# the project's checks on the ECO's layout, and its equivalence with the patched RTL
ECO_CHECKS = $(ECO)/checks

.PHONY: eco-checks eco-equivalence eco-route-check
eco-checks: $(ECO)/final.def $(ECO)/design.json
	$(MAKE) --no-print-directory cells CELLS_NETLIST=$(ECO)/final.v CELLS_DEF=$(ECO)/final.def CHECKS=$(ECO_CHECKS)
	$(MAKE) --no-print-directory crossings CLOCKS_DEF=$(ECO)/final.def CHECKS=$(ECO_CHECKS)
	$(MAKE) --no-print-directory reset-phase RESET_NETLIST=$(ECO_SYNTH)/tqm.v CHECKS=$(ECO_CHECKS)
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(ECO_SYNTH)/tqm.v DESIGN_JSON=$(ECO)/design.json CHECKS=$(ECO_CHECKS)
	$(MAKE) --no-print-directory random-start DESIGN_JSON=$(ECO)/design.json BENCH_DIR=$(ECO_TB) CHECKS=$(ECO_CHECKS)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO)/final.v SCAN_CHAINS=$(ECO)/scan_chains.txt CHECKS=$(ECO_CHECKS)
	$(MAKE) --no-print-directory reset-phase-routed ROUTED_NETLIST=$(ECO)/final.v ROUTED_DEF=$(ECO)/final.def \
	  CHECKS=$(ECO_CHECKS) ROUTED_SDF=$(ECO_CHECKS)/routed

$(ECO)/views/%.lef: scripts/macro_views.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_views.py $(FLOW_HOME)/platforms/asap7/lef/$*.lef $@ --clearance 0.144

eco-route-check: $(ECO)/final.def $(MACROS:%=$(ECO)/views/%.lef)
	MACRO_VIEWS=$(abspath $(ECO)/views) CHECK_DEF=$(ECO)/final.def CHECK_DRC=$(ECO)/9_eco/9_eco_drc.rpt CHECK_SLACK=$(ECO)/9_eco/9_eco_clocks.rpt \
	  $(OPENROAD) -no_splash -exit scripts/check_route.tcl

eco-equivalence: $(ECO)/final.def
	RTL_DIR=$(ECO_RTL) $(EQUIVALENCE_RUN) $(ECO)/final.v $(ECO)/equivalence $(ECO_SYNTH)/stages

# sign-off of the ECO: its own configuration, with the patched RTL and bench in its design file
ECO_SIGNOFF ?= $(ECO)/signoff
ECO_ONLY ?=

# The bench's time-out run joins the runs of the sign-off with the bench patch.
ECO_BENCH_RUNS = $(if $(wildcard $(ECO_TB_PATCH)),+test=timeout)

$(ECO)/design.json: design.json $(ECO_RTL)/tqm.sv $(ECO_TB)/tqm_tb.sv
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  move = lambda p: "$(ECO)/" + p if p.startswith(("rtl/", "tb/")) else p; \
	  d["files"] = [move(p) for p in d["files"]]; d["bench"]["files"] = [move(p) for p in d["bench"]["files"]]; \
	  d["model"] = move(d["model"]); d["bench"]["plusargs"] += "$(ECO_BENCH_RUNS)".split(); \
	  json.dump(d, sys.stdout, indent=2)' > $@

.PHONY: eco-signoff
eco-signoff: $(ECO)/design.json $(ECO)/final.gds
	$(SIGNOFF) run signoff/tqm_eco.toml -D layout=$(ECO) -D netlist=$(ECO_SYNTH)/tqm.v -D base=$(ECO_BASE) \
	  --out $(ECO_SIGNOFF) $(if $(ECO_ONLY),--only $(ECO_ONLY))

# figures of the ECO against the base: cells, nets, wire, hold cells and clock trees
.PHONY: eco-report
eco-report: $(ECO)/final.def
	$(MAKE) --no-print-directory clocks CLOCKS_DEF=$(ECO_BASE)/final.def CHECKS=$(ECO)/checks_base > /dev/null
	$(MAKE) --no-print-directory clocks CLOCKS_DEF=$(ECO)/final.def CHECKS=$(ECO_CHECKS) > /dev/null
	python3 scripts/eco_report.py --base $(ECO_BASE)/final.def --eco $(ECO)/final.def \
	  --base-clocks $(ECO)/checks_base/clocks.log --eco-clocks $(ECO_CHECKS)/clocks.log | tee $(ECO)/report.txt

# The checker holds inputs only, and WINDOW_TIMEOUT is a register that the host writes. A copy
# of the ECO's netlist holds it at zero instead, with the new flops at the values that they then
# keep from reset on, and is compared with the base's netlist register by register.
ECO_HELD = u_core_regs/cfg_window_timeout*=0 u_window/open_count*=0 u_window/window_timed_out*=0 \
  u_banks/u_bank_control.timed_out*=0 u_window/u_stats.stat_timeouts*=0 u_window/u_stats.timeout_seen*=0

# The one point that may differ is the error answer at the two addresses that the change maps.
ECO_HELD_DIFFERS = u_core_regs/hs_error$$_DFFE_PP_:data

.PHONY: eco-held
eco-held: $(ECO)/final.def
	@mkdir -p $(ECO)/held
	python3 scripts/hold_registers.py $(ECO)/final.v $(ECO)/held/tqm_held.v --hold $(ECO_HELD)
	@$(EQUIVALENCE_PAIR) $(ECO_BASE)/final.v $(ECO)/held/tqm_held.v $(ECO)/held/job \
	  > $(ECO)/held/pair.log 2>&1; status=$$?; cat $(ECO)/held/pair.log; \
	if [ $$status -eq 1 ] && grep -qF 'differ, with registers paired by name or behaviour (1): $(ECO_HELD_DIFFERS)' $(ECO)/held/pair.log; then \
	  echo 'HELD PASS: with WINDOW_TIMEOUT at zero only $(ECO_HELD_DIFFERS) differs from the base'; \
	else echo "HELD FAIL: exit $$status, see $(ECO)/held/pair.log"; exit 1; fi
