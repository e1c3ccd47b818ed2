# the project's own checks beside sign-off
CHECKS ?= build/checks
CHECK_CPUS ?= 8-11
CHECK_TIMEOUT ?= 600
CHECK_THREADS ?= 4
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF = $$FLOW_HOME/platforms/asap7/lef/*.lef
POPPY = timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1

RESET_NETLIST ?= $(SYNTH_DIR)/tqm.v
FOUR_STATE_NETLIST ?= $(SYNTH_DIR)/tqm.v
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/5_cts/scan_chains.txt
CELLS_NETLIST ?= $(BUILD)/4_place/4_place.v
CELLS_DEF ?= $(BUILD)/4_place/4_place.def
# the routed database, else the latest one with a clock tree; placement alone fails the check
CLOCKS_DEF ?= $(firstword $(wildcard $(BUILD)/final.def $(BUILD)/6_groute/6_groute.def $(BUILD)/5_repair/5_repair.def \
  $(BUILD)/5_cts/5_cts.def) $(BUILD)/4_place/4_place.def)
CLOCKS_SPEF ?=
CLOCKS_EDIT ?=
ROUTED_NETLIST ?= $(BUILD)/final.v
ROUTED_DEF ?= $(BUILD)/final.def
ROUTED_SDF ?= $(CHECKS)/routed

.PHONY: checks reset-phase reset-phase-routed four-state scan-shift clocks cells checks-cases random-start
checks: reset-phase reset-phase-routed four-state scan-shift clocks cells activity reset-state

# The kit models only the RVT cells. LVT and SLVT share their function, so
# renamed copies stand in for them, outside the repository. The empty models
# of fill and tap cells are renamed too, since the final netlist holds fill of
# every flavour.
$(CHECKS)/cells.f: $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v
	@mkdir -p $(CHECKS)/cells
	@for model in $^; do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CHECKS)/cells/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	@ls $(abspath $(CHECKS))/cells/*.v > $@
	@echo $(abspath models/fakeregfile_128x64.v) >> $@
	@echo $(abspath models/fakeram_256x64.v) >> $@

$(CHECKS)/rtl.f: design.json
	@mkdir -p $(CHECKS)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@
	@echo $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v >> $@
	@echo $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $@
	@echo models/fakeregfile_128x64.v >> $@
	@echo models/fakeram_256x64.v >> $@

# A run passes only when the simulator exits 0 and the bench prints its
# pass line with no failure: a time-out, a crash or a silent end all fail.
# arguments: file list, top, log, name of the check, netlist or empty, more options
define simulate
	@echo "$(4): $(or $(5),RTL)"
	@$(POPPY) -f $(1) $(5) $(if $(5),-nospecify $$(grep -q '^module clock_reset' $(5) || echo -DFLAT_NETLIST),-DRTL) \
	  --top $(2) $(6) > $(3) 2>&1; status=$$?; \
	grep '^$(4)' $(3) | tail -n 4; \
	if [ $$status -ne 0 ] || grep -q '$(4) FAIL' $(3) || ! grep -q '^$(4) PASS' $(3); then \
	  tail -n 3 $(3); echo "$(4) FAIL: exit $$status, see $(3)"; exit 1; \
	fi
endef

reset-phase: $(CHECKS)/cells.f
	$(call simulate,$<,reset_phase_tb $(abspath tb/netlist/reset_phase_tb.sv),$(CHECKS)/reset_phase.log,RESET PHASE,$(RESET_NETLIST),+seed=3)

# routed delays, one corner a session
# The database is no prerequisite, so that a check never starts the layout
# flow: the SDF is written again whenever the database is newer.
$(ROUTED_SDF)/tqm_%.sdf: scripts/write_sdf.tcl $(SDC_FUNC) FORCE
	@test -f $(ROUTED_DEF) || { echo "SDF FAIL: no database $(ROUTED_DEF)"; exit 1; }
	@if [ -f $@ ] && [ $@ -nt $(ROUTED_DEF) ] && [ $@ -nt scripts/write_sdf.tcl ] && [ $@ -nt $(SDC_FUNC) ]; then exit 0; fi; \
	mkdir -p $(dir $@); \
	echo "SDF $*: $(ROUTED_DEF)"; \
	SDF_DEF=$(ROUTED_DEF) SDF_CORNER=$* SDF_FILE=$@ SDC_FUNC=$(SDC_FUNC) timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/write_sdf.tcl > $(dir $@)sdf_$*.log 2>&1; status=$$?; \
	grep '^SDF' $(dir $@)sdf_$*.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SDF PASS' $(dir $@)sdf_$*.log; then \
	  rm -f $@; tail -n 3 $(dir $@)sdf_$*.log; echo "SDF FAIL: exit $$status, see $(dir $@)sdf_$*.log"; exit 1; \
	fi

# Rounded to the cells' own 10 ps precision, the SDF moved the clock arrival
# at the clk_qtr reset flop by 37 ps, so every module runs at 1 ps. Timing
# checks only report. A run fails unless the annotation took whole and every
# violation lies on a stage that the constraints declare asynchronous, or on the
# plain stage of the rst_sym_n synchronizer within a symbol period of an
# assertion.
# arguments: corner, triple field
define simulate_routed
	@echo "RESET PHASE: $(ROUTED_NETLIST), $(2) delays of $(ROUTED_SDF)/tqm_$(1).sdf"
	@rm -f $(CHECKS)/reset_phase_$(1)_violations.tsv
	@$(POPPY) --timescale-override 1ns/1ps -f $(CHECKS)/cells.f $(ROUTED_NETLIST) -DFLAT_NETLIST -DLAYOUT_DELAYS \
	  -sdf $(2):reset_phase_tb.dut=$(ROUTED_SDF)/tqm_$(1).sdf -tchk_report $(CHECKS)/reset_phase_$(1)_violations.tsv \
	  --top reset_phase_tb $(abspath tb/netlist/reset_phase_tb.sv) +seed=3 > $(CHECKS)/reset_phase_$(1).log 2>&1; status=$$?; \
	grep '^RESET PHASE' $(CHECKS)/reset_phase_$(1).log | tail -n 4; \
	python3 tools/poppy_annotation.py --name 'RESET PHASE' --log $(CHECKS)/reset_phase_$(1).log \
	  --sdf $(ROUTED_SDF)/tqm_$(1).sdf --report $(CHECKS)/reset_phase_$(1)_violations.tsv --sdc $(SDC_FUNC) \
	  --scope reset_phase_tb.dut --assertion-stage 'u_clock_reset/u_sym_reset.release_n*' --assertion-window 0.6776 \
	  > $(CHECKS)/reset_phase_$(1)_annotation.log 2>&1; judged=$$?; \
	cat $(CHECKS)/reset_phase_$(1)_annotation.log; \
	if [ $$status -ne 0 ] || [ $$judged -ne 0 ] || grep -q 'RESET PHASE FAIL' $(CHECKS)/reset_phase_$(1).log || \
	   ! grep -q '^RESET PHASE PASS' $(CHECKS)/reset_phase_$(1).log; then \
	  tail -n 3 $(CHECKS)/reset_phase_$(1).log; echo "RESET PHASE FAIL $(1): exit $$status, see $(CHECKS)/reset_phase_$(1).log"; exit 1; \
	fi
endef

reset-phase-routed: $(CHECKS)/cells.f $(ROUTED_SDF)/tqm_SS.sdf $(ROUTED_SDF)/tqm_FF.sdf
	@test -f $(ROUTED_NETLIST) || { echo "RESET PHASE FAIL: no netlist $(ROUTED_NETLIST)"; exit 1; }
	$(call simulate_routed,SS,max)
	$(call simulate_routed,FF,min)

four-state: $(CHECKS)/cells.f $(CHECKS)/rtl.f
	$(call simulate,$(CHECKS)/rtl.f,four_state_tb tb/netlist/four_state_tb.sv,$(CHECKS)/four_state_rtl.log,FOUR STATE,,)
	$(call simulate,$<,four_state_tb $(abspath tb/netlist/four_state_tb.sv),$(CHECKS)/four_state_netlist.log,FOUR STATE,$(FOUR_STATE_NETLIST),)

scan-shift: $(CHECKS)/cells.f
	$(call simulate,$<,scan_shift_tb $(abspath tb/netlist/scan_shift_tb.sv),$(CHECKS)/scan_shift.log,SCAN SHIFT,$(SCAN_NETLIST),+chains=$(SCAN_CHAINS))

# The host run of the testbench from random states of every flop and memory of
# the block, two-state, with every RTL assertion enabled. Seed 16 made the
# banks' assertions fire before they waited for their own reset. With the clock
# gates the random values fall on other flops, and of seeds 1 to 40 only 39
# still shows that fault, so it is run as well. The host run holds rst_sym_n
# for 300 clk_sym cycles at power-up and judges the trims, taps and trim_clk
# on every edge of it, which only a random start can upset.
RANDOM_SEEDS ?= 13 14 15 16 17 18 19 20 39
RANDOM_RTL ?= $(CHECKS)/rtl.f
BENCH_FILES = views/sampler/sampler_model.sv tb/tqm_model.sv tb/tqm_tb.sv

random-start: $(CHECKS)/rtl.f
	@mkdir -p $(CHECKS)/random_start
	@for seed in $(RANDOM_SEEDS); do \
	  log=$(CHECKS)/random_start/seed_$$seed.log; \
	  $(POPPY) -f $(RANDOM_RTL) $(BENCH_FILES) --top tqm_tb --two-state=random:$$seed --two-state-module tqm \
	    +test=host +period_ns=0.6776 > $$log 2>&1; status=$$?; \
	  fired=$$(sed -n 's/^ERROR: \([^ ]*\): \[ProcAssertFail\].*/\1/p' $$log | head -n 1); fired=$${fired##*/}; \
	  if [ -n "$$fired" ]; then echo "RANDOM START FAIL seed $$seed: an assertion fired at $$fired, see $$log"; exit 1; fi; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    tail -n 3 $$log; echo "RANDOM START FAIL seed $$seed: exit $$status, see $$log"; exit 1; \
	  fi; \
	done; \
	echo "RANDOM START PASS $(words $(RANDOM_SEEDS)) random starts of the host run"

# Enable duty of the candidate register groups on the workload run, the run
# whose activity gives sign-off's power. The probe instantiates the bench and
# reads the enables inside the block.
DUTY_FILES = $(BENCH_FILES) scripts/enable_count.sv scripts/enable_duty.sv

.PHONY: duty
duty: $(CHECKS)/rtl.f
	@$(POPPY) -f $(CHECKS)/rtl.f $(DUTY_FILES) --top enable_duty +test=workload +period_ns=0.6776 \
	  > $(CHECKS)/duty.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(CHECKS)/duty.log || ! grep -q '^BENCH PASS' $(CHECKS)/duty.log || \
	   ! grep -q '^DUTY' $(CHECKS)/duty.log; then \
	  tail -n 3 $(CHECKS)/duty.log; echo "DUTY FAIL: exit $$status, see $(CHECKS)/duty.log"; exit 1; \
	fi; \
	printf '%8s %6s %9s %9s %6s  %s\n' clock flops cycles enabled duty group; \
	sed -n 's/^DUTY //p' $(CHECKS)/duty.log

# Accumulator macro activity and enable duties on the workload run, held to
# the specification. The probe holds the duty probe, and with it the bench
# unchanged, and counts each macro's reads and writes at its pins.
ACTIVITY_RTL ?= $(CHECKS)/rtl.f
ACTIVITY_FILES = $(DUTY_FILES) scripts/activity.sv

.PHONY: activity
activity: $(CHECKS)/rtl.f
	@$(POPPY) -f $(ACTIVITY_RTL) $(ACTIVITY_FILES) --top activity +test=workload +period_ns=0.6776 \
	  > $(CHECKS)/activity.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(CHECKS)/activity.log || ! grep -q '^BENCH PASS' $(CHECKS)/activity.log; then \
	  tail -n 3 $(CHECKS)/activity.log; echo "ACTIVITY FAIL: exit $$status, see $(CHECKS)/activity.log"; exit 1; \
	fi; \
	python3 scripts/check_activity.py --log $(CHECKS)/activity.log --spec doc/spec.rst > $(CHECKS)/activity.rpt 2>&1; \
	status=$$?; cat $(CHECKS)/activity.rpt; \
	if [ $$status -ne 0 ] || ! grep -q '^ACTIVITY PASS' $(CHECKS)/activity.rpt; then \
	  echo "ACTIVITY FAIL: exit $$status, see $(CHECKS)/activity.rpt"; exit 1; \
	fi

# The reply flag to the solver and the window's filled flag across resets
# that land on bank reads by the host and by the solver, on a bench of its own.
RESET_STATE_RTL ?= $(CHECKS)/rtl.f

.PHONY: reset-state
reset-state: $(CHECKS)/rtl.f
	$(call simulate,$(RESET_STATE_RTL),reset_state tb/tqm_model.sv scripts/reset_state.sv,$(CHECKS)/reset_state.log,RESET STATE,,)

cells:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_cells.py --netlist $(CELLS_NETLIST) --def $(CELLS_DEF) --lef '$(KIT_LEF)' > $(CHECKS)/cells.log 2>&1; \
	  status=$$?; cat $(CHECKS)/cells.log; exit $$status

clocks:
	@mkdir -p $(CHECKS)
	CLOCKS_DEF=$(CLOCKS_DEF) CLOCKS_SPEF='$(CLOCKS_SPEF)' CLOCKS_EDIT=$(CLOCKS_EDIT) SDC_FUNC=$(SDC_FUNC) timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) \
	  openroad -no_splash -exit -threads 4 scripts/check_clocks.tcl > $(CHECKS)/clocks.log 2>&1; status=$$?; \
	grep '^CLOCKS' $(CHECKS)/clocks.log; \
	if [ $$status -ne 0 ] || grep -q 'CLOCKS FAIL' $(CHECKS)/clocks.log || ! grep -q '^CLOCKS PASS' $(CHECKS)/clocks.log; then \
	  echo "CLOCKS FAIL: exit $$status, see $(CHECKS)/clocks.log"; exit 1; \
	fi

# Each bad case must fail with the message that its first line names. A
# netlist case is a list of pin edits on a copy made here.
CASES ?= tests/cases/reset_phase_*.txt tests/cases/reset_routed_*.txt tests/cases/four_state_*.txt tests/cases/scan_shift_*.txt \
  tests/cases/cells_* tests/cases/clocks_*.tcl tests/cases/equivalence_*.txt tests/cases/gate_copies_*.txt tests/cases/gate_copies_*.v \
  tests/cases/random_start_*.txt tests/cases/activity_*.txt tests/cases/reset_state_*.txt

checks-cases: $(CHECKS)/cells.f $(CHECKS)/rtl.f
	@mkdir -p $(CHECKS)/cases
	@for case in $(CASES); do \
	  name=$$(basename $$case); name=$${name%.*}; \
	  expect=$$(sed -n '1s/^\(#\|\/\/\) expect: //p' $$case); \
	  log=$(CHECKS)/cases/$$name.log; \
	  if [ -z "$$expect" ]; then echo "$$case: no expected failure on its first line"; exit 1; fi; \
	  case $$name in \
	    reset_phase_*) netlist=$(RESET_NETLIST); target=reset-phase; variable=RESET_NETLIST ;; \
	    reset_routed_*) netlist=$(ROUTED_NETLIST); target=reset-phase-routed; variable=ROUTED_NETLIST ;; \
	    four_state_*) netlist=$(FOUR_STATE_NETLIST); target=four-state-netlist; variable=FOUR_STATE_NETLIST ;; \
	    scan_shift_*) netlist=$(SCAN_NETLIST); target=scan-shift; variable=SCAN_NETLIST ;; \
	    equivalence_*) netlist=$(BUILD)/4_place/4_place.v; target=equivalence; variable=LAST_LAYOUT ;; \
	    gate_copies_*) netlist=$(GATE_COPIES_NETLIST); target=gate-copies; variable=GATE_COPIES_NETLIST; \
	      case $$case in *.v) netlist= ;; esac ;; \
	    cells_* | clocks_* | random_start_* | activity_* | reset_state_*) netlist= ;; \
	  esac; \
	  if [ -n "$$netlist" ]; then \
	    python3 scripts/patch_netlist.py $$case $$netlist $(CHECKS)/cases/$$name.v --chains $(SCAN_CHAINS) > $$log 2>&1 || \
	      { echo "$$case: the edit does not apply"; cat $$log; exit 1; }; \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target $$variable=$(abspath $(CHECKS))/cases/$$name.v CHECKS=$(CHECKS)/cases/$$name \
	      ROUTED_SDF=$(abspath $(ROUTED_SDF)) EQUIVALENCE=$(CHECKS)/cases/$$name/equivalence >> $$log 2>&1; \
	  else \
	    case $$case in \
	      */random_start_*) python3 scripts/edit_rtl.py $$case $(CHECKS)/rtl.f $(CHECKS)/cases/$$name > $$log 2>&1 && \
	        $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory random-start RANDOM_RTL=$(CHECKS)/cases/$$name/edited.f \
	          CHECKS=$(CHECKS)/cases/$$name >> $$log 2>&1 ;; \
	      */activity_*) python3 scripts/edit_rtl.py $$case $(CHECKS)/rtl.f $(CHECKS)/cases/$$name > $$log 2>&1 && \
	        $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory activity ACTIVITY_RTL=$(CHECKS)/cases/$$name/edited.f \
	          CHECKS=$(CHECKS)/cases/$$name >> $$log 2>&1 ;; \
	      */reset_state_*) python3 scripts/edit_rtl.py $$case $(CHECKS)/rtl.f $(CHECKS)/cases/$$name > $$log 2>&1 && \
	        $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory reset-state RESET_STATE_RTL=$(CHECKS)/cases/$$name/edited.f \
	          CHECKS=$(CHECKS)/cases/$$name >> $$log 2>&1 ;; \
	      *.tcl) $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clocks CLOCKS_EDIT=$(CURDIR)/$$case CHECKS=$(CHECKS)/cases/$$name > $$log 2>&1 ;; \
	      */gate_copies_*.v) python3 scripts/merge_gate_copies.py $$case $(CHECKS)/cases/$$name.merged.v > $$log 2>&1 ;; \
	      *.def) python3 scripts/check_cells.py --netlist $(CELLS_NETLIST) --def $$case --lef '$(KIT_LEF)' > $$log 2>&1 ;; \
	      *) python3 scripts/check_cells.py --netlist $$case --def $(CELLS_DEF) --lef '$(KIT_LEF)' > $$log 2>&1 ;; \
	    esac; \
	  fi; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$case: passed, but must fail"; exit 1; \
	  elif ! grep -rqF "$$expect" $$log $(CHECKS)/cases/$$name/ 2>/dev/null; then echo "$$case: failed without '$$expect', see $$log"; exit 1; \
	  else echo "$$case: refused as expected"; fi; \
	done

.PHONY: four-state-netlist
four-state-netlist: $(CHECKS)/cells.f
	$(call simulate,$<,four_state_tb $(abspath tb/netlist/four_state_tb.sv),$(CHECKS)/four_state_netlist.log,FOUR STATE,$(FOUR_STATE_NETLIST),)

# equivalence of the last netlist of the flow with the RTL
# The stages between placement and the final netlist write only a DEF, so the
# newest of these files is taken, and the job writes a netlist from a DEF.
LAYOUTS = $(wildcard $(BUILD)/final.v $(BUILD)/6_groute/6_groute.def $(BUILD)/5_repair/5_repair.def \
  $(BUILD)/5_cts/5_cts.def $(BUILD)/4_place/4_place.v)
LAST_LAYOUT ?= $(or $(firstword $(if $(LAYOUTS),$(shell ls -t $(LAYOUTS)))),$(BUILD)/4_place/4_place.v)
EQUIVALENCE ?= build/equivalence
EQUIVALENCE_CPUS ?= 8-14

# the merge of the clock gate copies that the equivalence job makes, alone
GATE_COPIES_NETLIST ?= $(BUILD)/final.v

.PHONY: gate-copies
gate-copies:
	@mkdir -p $(CHECKS)
	python3 scripts/merge_gate_copies.py $(GATE_COPIES_NETLIST) $(CHECKS)/gate_copies_merged.v

.PHONY: equivalence
equivalence:
	@echo "equivalence: $(LAST_LAYOUT)"
	@test -f $(LAST_LAYOUT) || { echo "EQUIVALENCE FAIL: no netlist $(LAST_LAYOUT)"; exit 1; }
	taskset -c $(EQUIVALENCE_CPUS) tclsh tools/eqcheck/run.tcl $(LAST_LAYOUT) $(EQUIVALENCE) $(SYNTH_DIR)/stages

# The lag-0 bin fill against the frequency offset, from the specification's
# binning formulas, with the counts compared against the testbench's reference
# model. It gives the figures of the integration notes and is not part of CI.
OFFSET_SEEDS ?= 11 12 13 14
.PHONY: offset-bins
offset-bins:
	@mkdir -p $(CHECKS)/offset_bins
	python3 scripts/offset_bins.py table
	python3 scripts/offset_bins.py cases --cases 1000 --seed 2 --write $(CHECKS)/offset_bins/cases.txt
	@$(POPPY) tb/tqm_model.sv tb/offset_bins_tb.sv --top offset_bins_tb +cases=$(CHECKS)/offset_bins/cases.txt \
	  > $(CHECKS)/offset_bins/model.log 2>&1; status=$$?; \
	grep '^OFFSET BINS' $(CHECKS)/offset_bins/model.log; \
	if [ $$status -ne 0 ] || ! grep -q '^OFFSET BINS PASS' $(CHECKS)/offset_bins/model.log; then \
	  tail -n 3 $(CHECKS)/offset_bins/model.log; echo "OFFSET BINS FAIL: exit $$status"; exit 1; \
	fi
	@for seed in $(OFFSET_SEEDS); do \
	  taskset -c $(CHECK_CPUS) python3 scripts/offset_bins.py sweep --cases 100000 --seed $$seed --fraction 48 || exit 1; \
	done
