include tools/flow.mk

BUILD ?= build/flow
SDC_FUNC ?= constraints/tqm_func.sdc
SDC_SHIFT ?= constraints/tqm_shift.sdc
SYNTH_DIR ?= build/synth
NETLIST ?= $(SYNTH_DIR)/tqm.v
OPENROAD ?= taskset -c $(FLOW_CPUS) openroad
SIGNOFF ?= taskset -c $(FLOW_CPUS) signoff
export FLOW_HOME

include tools/checks.mk

RTL = $(wildcard rtl/*.sv)
MACROS = fakeregfile_128x64 fakeram_256x64
VIEWS = $(BUILD)/views
export MACRO_VIEWS = $(abspath $(VIEWS))
SETUP = flow/setup.tcl flow/settings.tcl tools/flow.mk $(FLOW_HOOKS)
STAGE_ENV = NETLIST=$(abspath $(NETLIST)) SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
  FLOW_HOOKS=$(abspath $(FLOW_HOOKS))

.PHONY: all synth floorplan grid pdn place cts groute route gds check check-cases spares check-route early picture layout-picture ci clean FORCE
all: place

# a stage runs again only when the content of its inputs changes
define content_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(SUM_EXTRA)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sum: $(RTL) tools/synth.tcl $(SDC_FUNC) FORCE
	$(content_sum)

$(BUILD)/2_floorplan/inputs.sum: $(NETLIST) $(SETUP) $(MACROS:%=$(VIEWS)/%.lef) flow/floorplan.tcl flow/scan.tcl flow/spares.tcl FORCE
	$(content_sum)

$(BUILD)/3_pdn/inputs.sum: $(BUILD)/2_floorplan/2_floorplan.odb $(SETUP) flow/pdn.tcl FORCE
	$(content_sum)

# the placer's seed (flow/settings.tcl); another seed gives a second placement of the same netlist
PLACE_SEED ?= 1
export PLACE_SEED
$(BUILD)/4_place/inputs.sum: private SUM_EXTRA = place seed $(PLACE_SEED)
$(BUILD)/4_place/inputs.sum: $(BUILD)/3_pdn/3_pdn.odb $(SDC_FUNC) $(SDC_SHIFT) $(SETUP) flow/place.tcl flow/scan.tcl FORCE
	$(content_sum)

$(BUILD)/5_cts/inputs.sum: $(BUILD)/4_place/4_place.odb $(SDC_FUNC) $(SDC_SHIFT) $(SETUP) flow/clock.tcl flow/scan.tcl FORCE
	$(content_sum)

$(BUILD)/5_repair/inputs.sum: $(BUILD)/5_cts/5_cts.odb $(SDC_FUNC) $(SDC_SHIFT) $(SETUP) flow/clock_repair.tcl flow/scan.tcl flow/hold.tcl flow/spares.tcl FORCE
	$(content_sum)

$(BUILD)/6_groute/inputs.sum: $(BUILD)/5_repair/5_repair.odb $(SDC_FUNC) $(SDC_SHIFT) $(SETUP) flow/route.tcl flow/hold.tcl FORCE
	$(content_sum)

$(BUILD)/7_route/inputs.sum: $(BUILD)/6_groute/6_groute.odb $(SDC_FUNC) $(SDC_SHIFT) $(SETUP) flow/finish.tcl FORCE
	$(content_sum)

$(BUILD)/8_eco/inputs.sum: $(BUILD)/7_route/7_route.odb $(SDC_FUNC) $(SDC_SHIFT) $(SETUP) flow/eco.tcl flow/scan.tcl flow/hold.tcl FORCE
	$(content_sum)

$(BUILD)/gds.sum: $(BUILD)/final.def scripts/make_gds.py FORCE
	$(content_sum)

# Routing views of the macros with their M4 supply stripes 0.144 um clear of the pin edge.
# Sign-off judges the routed wires against the kit's own views.
$(VIEWS)/%.lef: scripts/macro_views.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_views.py $(FLOW_HOME)/platforms/asap7/lef/$*.lef $@ --clearance 0.144

# synthesis
synth: $(SYNTH_DIR)/tqm.v
$(SYNTH_DIR)/tqm.v: $(SYNTH_DIR)/inputs.sum
	$(SYNTH) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1

# floorplan, macros, pins, taps, regions and the scan flop swap
floorplan: $(BUILD)/2_floorplan/2_floorplan.odb
$(BUILD)/2_floorplan/2_floorplan.odb: $(BUILD)/2_floorplan/inputs.sum
	$(STAGE_ENV) STAGE_DIR=$(dir $@) $(PNR) $(PNR_LOG) $(dir $@)floorplan.log flow/floorplan.tcl > /dev/null

# power grid
grid pdn: $(BUILD)/3_pdn/3_pdn.odb
$(BUILD)/3_pdn/3_pdn.odb: $(BUILD)/3_pdn/inputs.sum
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/2_floorplan/2_floorplan.odb) STAGE_DIR=$(dir $@) \
	  $(PNR) $(PNR_LOG) $(dir $@)pdn.log flow/pdn.tcl > /dev/null

# placement, scan stitching and timing repair
place: $(BUILD)/4_place/4_place.odb
$(BUILD)/4_place/4_place.odb: $(BUILD)/4_place/inputs.sum
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/3_pdn/3_pdn.odb) STAGE_DIR=$(dir $@) \
	  $(PNR) $(PNR_LOG) $(dir $@)place.log flow/place.tcl > /dev/null

# clock trees and their insertion delay, then repair at both corners
$(BUILD)/5_cts/5_cts.odb: $(BUILD)/5_cts/inputs.sum
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/4_place/4_place.odb) STAGE_DIR=$(dir $@) \
	  $(PNR) $(PNR_LOG) $(dir $@)cts.log flow/clock.tcl > /dev/null

cts: $(BUILD)/5_repair/5_repair.odb
$(BUILD)/5_repair/5_repair.odb: $(BUILD)/5_repair/inputs.sum
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/5_cts/5_cts.odb) STAGE_DIR=$(dir $@) \
	  $(PNR) $(PNR_LOG) $(dir $@)repair.log flow/clock_repair.tcl > /dev/null

# global routing and repair on its estimates
groute: $(BUILD)/6_groute/6_groute.odb
$(BUILD)/6_groute/6_groute.odb: $(BUILD)/6_groute/inputs.sum
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/5_repair/5_repair.odb) STAGE_DIR=$(dir $@) \
	  $(PNR) $(PNR_LOG) $(dir $@)groute.log flow/route.tcl > /dev/null

# detailed routing and antennas
$(BUILD)/7_route/7_route.odb: $(BUILD)/7_route/inputs.sum
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/6_groute/6_groute.odb) GUIDE_FILE=$(abspath $(BUILD)/6_groute/6_groute.guide) \
	  STAGE_DIR=$(dir $@) $(PNR) $(PNR_LOG) $(dir $@)route.log flow/finish.tcl > /dev/null

# repair on the extracted wires, fill and the final database
route: $(BUILD)/final.def
$(BUILD)/final.def: $(BUILD)/8_eco/inputs.sum
	$(STAGE_ENV) INPUT_DB=$(abspath $(BUILD)/7_route/7_route.odb) STAGE_DIR=$(BUILD)/8_eco/ \
	  $(PNR) $(PNR_LOG) $(BUILD)/8_eco/eco.log flow/eco.tcl > /dev/null
	cp $(BUILD)/8_eco/final.odb $(BUILD)/final.odb
	cp $(BUILD)/8_eco/final.v $(BUILD)/final.v
	cp $(BUILD)/8_eco/final.spef $(BUILD)/final.spef
	cp $(BUILD)/8_eco/final.def $@

# stream out, with the cells' layout merged in and the macros left as black boxes
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/gds.sum
	klayout -b -r scripts/make_gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd root=$(CURDIR) > $(BUILD)/gds.log 2>&1

# floorplan, spare cell and scan check on the placed design, and on the bad cases that it must refuse
check: $(BUILD)/4_place/4_place.odb $(BUILD)/2_floorplan/2_floorplan.odb
	CHECK_DEF=$(BUILD)/4_place/4_place.def CHECK_START_DEF=$(BUILD)/2_floorplan/2_floorplan.def $(OPENROAD) -no_splash -exit -threads 8 scripts/check_floorplan.tcl

# A case that names no start on its second line is its own floorplan.
check-cases: $(MACROS:%=$(VIEWS)/%.lef)
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/floorplan_*.def; do \
	  log=$(BUILD)/cases/$$(basename $$case .def).log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  start=$$(sed -n '2s/^# start: //p' $$case); \
	  if [ -n "$$start" ] && [ ! -f "$$start" ]; then echo "$$case: no start $$start"; exit 1; fi; \
	  if CHECK_DEF=$$case CHECK_START_DEF=$${start:-$$case} $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  elif ! grep -qF "FAIL $$expect" $$log; then \
	    echo "$$case: failed without '$$expect'"; exit 1; \
	  else \
	    echo "$$case: refused as expected"; \
	  fi; \
	done

# spare cells of the routed layout against the floorplan, with the outline, macros and pins
# The database is no prerequisite, so that the check never starts the layout flow.
SPARES_DEF ?= $(BUILD)/final.def
SPARES_START_DEF ?= $(BUILD)/2_floorplan/2_floorplan.def
spares: $(MACROS:%=$(VIEWS)/%.lef)
	@for file in $(SPARES_DEF) $(SPARES_START_DEF); do \
	  test -f $$file || { echo "FAIL no $$file"; exit 1; }; \
	done
	CHECK_DEF=$(SPARES_DEF) CHECK_START_DEF=$(SPARES_START_DEF) CHECK_ONLY="outline macros pins spares" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# routed design: unrouted nets, router violations, macros, supplies and slack not listed as pending
check-route: $(BUILD)/final.def
	CHECK_DEF=$(BUILD)/final.def CHECK_DRC=$(BUILD)/8_eco/8_eco_drc.rpt CHECK_SLACK=$(BUILD)/8_eco/8_eco_clocks.rpt \
	  $(OPENROAD) -no_splash -exit scripts/check_route.tcl

early: $(BUILD)/4_place/4_place.odb
	$(SIGNOFF) run signoff/tqm.toml --early $(BUILD)/4_place/4_place.def

# the picture is drawn large enough to show the cells, then scaled down to commit
picture: $(BUILD)/4_place/4_place.odb
	PICTURE_DEF=$(BUILD)/4_place/4_place.def PICTURE=$(BUILD)/4_place/4_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl
	magick $(BUILD)/4_place/4_place.png -resize 1800x -colors 64 doc/tqm_placed.png

# the routed layout, drawn the same way
layout-picture: $(BUILD)/final.def
	PICTURE_DEF=$(BUILD)/final.def PICTURE=$(BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl
	magick $(BUILD)/final.png -resize 1800x -colors 64 doc/tqm_layout.png

# the crossing skew by register class at both corners, from the clock check of the same database
.PHONY: crossings
crossings: clocks
	@sed -n '/^crossing classes/,/^stamp bits/{/^stamp bits/d;p}' $(CHECKS)/clocks.log > $(CHECKS)/crossings.rpt
	@test $$(grep -c '^PASS crossing class' $(CHECKS)/crossings.rpt) -gt 0 || { echo "CROSSINGS FAIL: no class in $(CHECKS)/clocks.log"; exit 1; }
	@cat $(CHECKS)/crossings.rpt

# worst setup slack of each clock at SS, latch endpoints apart, from the sign-off run's reports
SIGNOFF_OUT ?= build/signoff/tqm
.PHONY: setup-margin
setup-margin:
	@python3 scripts/setup_margin.py $(SIGNOFF_OUT)/timing

# hand-off views from the routed database
# The views are written afresh on every call and never rebuild the database, so BUILD can
# name another checkout's routed layout. Each corner and mode is a session of its own, two at a
# time, and the shift sessions read the parasitics that the functional ones extracted.
HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 1800
HANDOFF_SESSION = HANDOFF=$(HANDOFF) HANDOFF_DEF=$(BUILD)/final.def timeout $(HANDOFF_TIMEOUT) \
  $(OPENROAD) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/write_handoff.tcl

.PHONY: handoff handoff-check handoff-cases sampler-lef
handoff:
	@start=$$(date +%s); \
	for file in final.def final.v final.gds; do \
	  test -s $(BUILD)/$$file || { echo "HANDOFF FAIL: no $(BUILD)/$$file"; exit 1; }; \
	done; \
	test -s $(SCAN_CHAINS) || { echo "HANDOFF FAIL: no $(SCAN_CHAINS)"; exit 1; }; \
	rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/logs; \
	cp $(BUILD)/final.gds $(HANDOFF)/tqm.gds; \
	cp $(BUILD)/final.def $(HANDOFF)/tqm.def; \
	cp $(BUILD)/final.v $(HANDOFF)/tqm.v; \
	cp $(SCAN_CHAINS) $(HANDOFF)/tqm_scan_chains.txt; \
	cp views/sampler/sampler_model.sv views/sampler/sampler.lib views/sampler/sampler.lef $(HANDOFF)/; \
	HANDOFF_CORNER=SS HANDOFF_MODE=func HANDOFF_SDC=$(SDC_FUNC) HANDOFF_WRITE="spef lib sdc lef verilog" \
	  $(HANDOFF_SESSION) > $(HANDOFF)/logs/SS_func.log 2>&1 & slow=$$!; \
	HANDOFF_CORNER=FF HANDOFF_MODE=func HANDOFF_SDC=$(SDC_FUNC) HANDOFF_WRITE="spef lib sdc" \
	  $(HANDOFF_SESSION) > $(HANDOFF)/logs/FF_func.log 2>&1 & fast=$$!; \
	wait $$slow || { echo "HANDOFF FAIL: SS func session, see $(HANDOFF)/logs/SS_func.log"; exit 1; }; \
	wait $$fast || { echo "HANDOFF FAIL: FF func session, see $(HANDOFF)/logs/FF_func.log"; exit 1; }; \
	HANDOFF_CORNER=SS HANDOFF_MODE=shift HANDOFF_SDC=$(SDC_SHIFT) HANDOFF_SPEF=$(abspath $(HANDOFF))/tqm_SS.spef \
	  HANDOFF_WRITE="lib sdc" $(HANDOFF_SESSION) > $(HANDOFF)/logs/SS_shift.log 2>&1 & slow=$$!; \
	HANDOFF_CORNER=FF HANDOFF_MODE=shift HANDOFF_SDC=$(SDC_SHIFT) HANDOFF_SPEF=$(abspath $(HANDOFF))/tqm_FF.spef \
	  HANDOFF_WRITE="lib sdc" $(HANDOFF_SESSION) > $(HANDOFF)/logs/FF_shift.log 2>&1 & fast=$$!; \
	wait $$slow || { echo "HANDOFF FAIL: SS shift session, see $(HANDOFF)/logs/SS_shift.log"; exit 1; }; \
	wait $$fast || { echo "HANDOFF FAIL: FF shift session, see $(HANDOFF)/logs/FF_shift.log"; exit 1; }; \
	grep -h '^insertion \|^trim_clk ' $(HANDOFF)/logs/*.log; \
	grep -h '^views ' $(HANDOFF)/logs/*.log; \
	echo "handoff: views written in $$(( $$(date +%s) - start )) s"
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	python3 scripts/check_handoff.py $(HANDOFF)

# The front end's abstract faces the block's south pins, so it is written again whenever they move.
sampler-lef:
	python3 scripts/make_sampler_lef.py $(BUILD)/final.def views/sampler/sampler.lef

# Each bad case edits a copy of the views and must fail with the message on its first line.
handoff-cases:
	@for case in tests/cases/handoff_*.txt; do \
	  name=$$(basename $$case .txt); \
	  log=$(HANDOFF)/cases/$$name.log; mkdir -p $(HANDOFF)/cases; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$case: no expected failure on its first line"; exit 1; fi; \
	  if python3 scripts/check_handoff.py $(HANDOFF) --case $$case > $$log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  elif ! grep -qF "$$expect" $$log; then \
	    echo "$$case: failed without '$$expect', see $$log"; exit 1; \
	  else \
	    echo "$$case: refused as expected"; \
	  fi; \
	done

# what CI runs, in order, stopping at the first failure
CI_STEPS = synth floorplan grid place check check-cases early cts groute route check-route spares
ci:
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || exit 1; \
	  echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	done

clean:
	rm -rf $(BUILD)

FORCE:

# the project's test: the bench, coverage and mutants through sign-off, the
# layout as far as the flow goes, the project's own checks and equivalence
PENDING = signoff/pending
listed = grep -q '^$(1)[[:space:]]' $(PENDING) 2>/dev/null

.PHONY: test function checks-ci
test: function ci checks-ci

function:
	$(SIGNOFF) run signoff/tqm.toml --only lock,design,bench,coverage,mutants

# a check that fails is accepted only while signoff/pending lists it
checks-ci:
	$(MAKE) checks-cases
	$(MAKE) random-start
	$(MAKE) activity
	$(MAKE) reset-state
	$(MAKE) cells
	$(MAKE) reset-phase
	$(MAKE) reset-phase-routed || $(call listed,reset-phase-routed)
	$(MAKE) four-state
	$(MAKE) scan-shift
	$(MAKE) clocks || $(call listed,clocks)
	$(MAKE) equivalence || $(call listed,equivalence)

# the whole sign-off: every stage from synthesis to GDS, the floorplan check, the sign-off
# command and the project's own checks on the final layout, and equivalence
.PHONY: signoff
signoff:
	$(MAKE) synth
	$(MAKE) gds
	$(MAKE) check
	$(MAKE) spares
	$(SIGNOFF) run signoff/tqm.toml
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final.v
	$(MAKE) reset-phase
	$(MAKE) reset-phase-routed || $(call listed,reset-phase-routed)
	$(MAKE) four-state
	$(MAKE) activity
	$(MAKE) reset-state
	$(MAKE) clocks
	$(MAKE) crossings
	$(MAKE) cells CELLS_NETLIST=$(BUILD)/final.v CELLS_DEF=$(BUILD)/final.def || $(call listed,cells)
	$(MAKE) equivalence
