# the project's own checks beside sign-off
CHECKS ?= build/checks
CHECK_CPUS ?= 8-11
CHECK_TIMEOUT ?= 600
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF = $$FLOW_HOME/platforms/asap7/lef/*.lef
POPPY = timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) poppy sim --threads 4 --timescale 1ns/1ps --seed 1

RESET_NETLIST ?= $(SYNTH_DIR)/tqm.v
FOUR_STATE_NETLIST ?= $(SYNTH_DIR)/tqm.v
SCAN_NETLIST ?= $(BUILD)/4_place/4_place.v
SCAN_CHAINS ?= $(BUILD)/4_place/scan_chains.txt
CELLS_NETLIST ?= $(BUILD)/4_place/4_place.v
CELLS_DEF ?= $(BUILD)/4_place/4_place.def
# the routed database, else the latest one with a clock tree; placement alone fails the check
CLOCKS_DEF ?= $(firstword $(wildcard $(BUILD)/final.def $(BUILD)/6_groute/6_groute.def $(BUILD)/5_repair/5_repair.def \
  $(BUILD)/5_cts/5_cts.def) $(BUILD)/4_place/4_place.def)
CLOCKS_SPEF ?=
CLOCKS_EDIT ?=

.PHONY: checks reset-phase four-state scan-shift clocks cells checks-cases random-start
checks: reset-phase four-state scan-shift clocks cells

# The kit models only the RVT cells. LVT and SLVT share their function, so
# renamed copies stand in for them, outside the repository.
$(CHECKS)/cells.f: $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)
	@mkdir -p $(CHECKS)/cells
	@for model in $^; do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CHECKS)/cells/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	@ls $(abspath $(CHECKS))/cells/*.v > $@
	@echo $(KIT_MODELS)/empty.v >> $@
	@echo $(abspath models/fakeregfile_128x64.v) >> $@
	@echo $(abspath models/fakeram_256x64.v) >> $@

$(CHECKS)/rtl.f: design.json
	@mkdir -p $(CHECKS)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@
	@echo $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v >> $@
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

four-state: $(CHECKS)/cells.f $(CHECKS)/rtl.f
	$(call simulate,$(CHECKS)/rtl.f,four_state_tb tb/netlist/four_state_tb.sv,$(CHECKS)/four_state_rtl.log,FOUR STATE,,)
	$(call simulate,$<,four_state_tb $(abspath tb/netlist/four_state_tb.sv),$(CHECKS)/four_state_netlist.log,FOUR STATE,$(FOUR_STATE_NETLIST),)

scan-shift: $(CHECKS)/cells.f
	$(call simulate,$<,scan_shift_tb $(abspath tb/netlist/scan_shift_tb.sv),$(CHECKS)/scan_shift.log,SCAN SHIFT,$(SCAN_NETLIST),+chains=$(SCAN_CHAINS))

# The host run of the testbench from random states of every flop and memory of
# the block, two-state, with every RTL assertion enabled. Seed 16 made the
# banks' assertions fire before they waited for their own reset.
RANDOM_SEEDS ?= 13 14 15 16 17 18 19 20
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
CASES ?= tests/cases/reset_phase_*.txt tests/cases/four_state_*.txt tests/cases/scan_shift_*.txt \
  tests/cases/cells_* tests/cases/clocks_*.tcl tests/cases/equivalence_*.txt tests/cases/random_start_*.txt

checks-cases: $(CHECKS)/cells.f $(CHECKS)/rtl.f
	@mkdir -p $(CHECKS)/cases
	@for case in $(CASES); do \
	  name=$$(basename $$case); name=$${name%.*}; \
	  expect=$$(sed -n '1s/^\(#\|\/\/\) expect: //p' $$case); \
	  log=$(CHECKS)/cases/$$name.log; \
	  if [ -z "$$expect" ]; then echo "$$case: no expected failure on its first line"; exit 1; fi; \
	  case $$name in \
	    reset_phase_*) netlist=$(RESET_NETLIST); target=reset-phase; variable=RESET_NETLIST ;; \
	    four_state_*) netlist=$(FOUR_STATE_NETLIST); target=four-state-netlist; variable=FOUR_STATE_NETLIST ;; \
	    scan_shift_*) netlist=$(SCAN_NETLIST); target=scan-shift; variable=SCAN_NETLIST ;; \
	    equivalence_*) netlist=$(BUILD)/4_place/4_place.v; target=equivalence; variable=LAST_LAYOUT ;; \
	    cells_* | clocks_* | random_start_*) netlist= ;; \
	  esac; \
	  if [ -n "$$netlist" ]; then \
	    python3 scripts/patch_netlist.py $$case $$netlist $(CHECKS)/cases/$$name.v --chains $(SCAN_CHAINS) > $$log 2>&1 || \
	      { echo "$$case: the edit does not apply"; cat $$log; exit 1; }; \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target $$variable=$(abspath $(CHECKS))/cases/$$name.v CHECKS=$(CHECKS)/cases/$$name \
	      EQUIVALENCE=$(CHECKS)/cases/$$name/equivalence >> $$log 2>&1; \
	  else \
	    case $$case in \
	      */random_start_*) python3 scripts/edit_rtl.py $$case $(CHECKS)/rtl.f $(CHECKS)/cases/$$name > $$log 2>&1 && \
	        $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory random-start RANDOM_RTL=$(CHECKS)/cases/$$name/edited.f \
	          CHECKS=$(CHECKS)/cases/$$name >> $$log 2>&1 ;; \
	      *.tcl) $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clocks CLOCKS_EDIT=$(CURDIR)/$$case CHECKS=$(CHECKS)/cases/$$name > $$log 2>&1 ;; \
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

.PHONY: equivalence
equivalence:
	@echo "equivalence: $(LAST_LAYOUT)"
	@test -f $(LAST_LAYOUT) || { echo "EQUIVALENCE FAIL: no netlist $(LAST_LAYOUT)"; exit 1; }
	taskset -c $(EQUIVALENCE_CPUS) tclsh tools/eqcheck/run.tcl $(LAST_LAYOUT) $(EQUIVALENCE) $(SYNTH_DIR)/stages
