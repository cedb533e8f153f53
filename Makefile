FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
FLOW_VARIANT ?= base
WORK_HOME    := $(CURDIR)/build/flow

RTL ?= rtl/ppp_pkg.sv $(filter-out rtl/ppp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The platform sets its own list, so this one goes on make's command line. DFFHQx4 has no scan twin,
# and the RVT cells are read only for the ports' driver.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' VERILOG_FILES='$(abspath $(RTL))'

PLAN    := $(WORK_HOME)/plan/$(FLOW_VARIANT)
RESULTS := $(WORK_HOME)/results/asap7/lancetfish_ppp/$(FLOW_VARIANT)
STAMPS  := $(WORK_HOME)/stamps/$(FLOW_VARIANT)

SYNTH_INPUTS     = $(RTL) flow/config.mk flow/lancetfish_ppp.sdc constraints/common.tcl
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/floorplan.py flow/pdn.tcl flow/layer_rc.tcl flow/scan_swap.tcl \
                   flow/timing_checks.tcl flow/hooks/post_floorplan.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan flow/scan_stitch.tcl flow/clone_gates.tcl flow/clusters.tcl \
                   flow/hooks/post_global_place_skip_io.tcl flow/hooks/post_global_place.tcl \
                   flow/hooks/post_detail_place.tcl
CTS_INPUTS       = $(STAMPS)/place flow/clusters.tcl flow/split_leaves.tcl flow/sram_clock.tcl flow/size_clock_tree.tcl flow/balance_clock_tree.tcl \
                   flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl
ROUTE_INPUTS     = $(STAMPS)/cts flow/hooks/pre_global_route.tcl
FINAL_INPUTS     = $(STAMPS)/route flow/eco.tcl

# A stage runs again when the content of its inputs, its own commands, the settings above or an
# earlier stage change. The commands are written out beside the stamp and hashed with the inputs.
# $(call stage,NAME,INPUTS,COMMANDS)
define stage
$(shell mkdir -p $(STAMPS))$(file >$(STAMPS)/$(1).recipe,$(3))
@hash=$$( { echo '$(DONT_USE) $(RTL)'; cat $(STAMPS)/$(1).recipe $(2); } | sha256sum | cut -d' ' -f1 ); \
if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(STAMPS)/$(1) && $(3) && echo $$hash > $(STAMPS)/$(1); \
fi
endef

.PHONY: synth floorplan place cts route final flow-clean

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(ORFS) clean_synth && $(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(ORFS) clean_floorplan && mkdir -p $(PLAN) \
	  && openroad -python -exit flow/floorplan.py $(RESULTS)/1_synth.odb $(PLAN) > $(PLAN)/floorplan.log \
	  && $(ORFS) do-floorplan)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(ORFS) clean_place && $(ORFS) do-place)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(ORFS) clean_cts && $(ORFS) do-cts)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(ORFS) clean_route && $(ORFS) do-route)

# The ECO (flow/eco.tcl) takes the routed database to 6_1_fill.odb in place of the stock fill step.
final: route
	$(call stage,final,$(FINAL_INPUTS),$(ORFS) clean_finish \
	  && $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  && $(ORFS) do-6_final.sdc do-6_report elapsed && $(ORFS) do-gds)

flow-clean:
	rm -rf $(WORK_HOME)/*/asap7/lancetfish_ppp/$(FLOW_VARIANT) $(PLAN) $(STAMPS)

# TESTS
# `make ci` is the project's test command; .ci/run calls it on a clean checkout.
SIGNOFF     := signoff run signoff/lancetfish_ppp.toml
SIGNOFF_OUT := build/signoff
comma       := ,

# A signoff run passes here only on its exit code and on a last line of PASS or PARTIAL.
# $(call verdict,NAME,ARGUMENTS)
define verdict
@mkdir -p $(SIGNOFF_OUT)
$(SIGNOFF) $(2) > $(SIGNOFF_OUT)/$(1).txt 2>&1; status=$$?; cat $(SIGNOFF_OUT)/$(1).txt; \
tail -n 1 $(SIGNOFF_OUT)/$(1).txt | grep -Eq '^SIGNOFF (PASS|PARTIAL)' && [ $$status -eq 0 ]
endef

.PHONY: bench mutants coverage early check-floorplan model-test ci signoff

bench:
	$(call verdict,bench,--only lock$(comma)design$(comma)bench --out $(SIGNOFF_OUT)/bench)

mutants:
	$(call verdict,mutants,--only mutants --out $(SIGNOFF_OUT)/mutants)

coverage:
	$(call verdict,coverage,--only coverage --out $(SIGNOFF_OUT)/coverage)

early: place
	$(call verdict,early,--early $(RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early)

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_place.odb

# The model's tests, the power script's report checks, and the floorplan check's own test,
# which needs the placed database
model-test: place
	python3 -m pytest -q tests/test_model.py tests/test_power.py tests/test_check_floorplan.py \
	  tests/test_timing_triage.py tests/test_liberty_arcs.py

ci: bench mutants coverage place check-floorplan early model-test

# A report of a saved stage for the run records: make report-stage STAGE=3_place
STAGE ?= 3_place
report-stage:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl STAGE_DB=$(STAGE) \
	  REPORT_FILE=$(WORK_HOME)/reports/asap7/lancetfish_ppp/$(FLOW_VARIANT)/$(STAGE)_summary.txt \
	  RUN_LOG_NAME_STEM=report_$(STAGE)

# A picture of a saved stage: make image STAGE=3_place
image:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl STAGE_DB=$(STAGE) \
	  IMAGE_FILE=$(WORK_HOME)/reports/asap7/lancetfish_ppp/$(FLOW_VARIANT)/$(STAGE).png \
	  RUN_LOG_NAME_STEM=image_$(STAGE)

# Clock insertion, spread, clock-pin slew and tree cells of a saved stage at one corner (slow, fast
# or typ): make clock-report STAGE=4_cts CORNER_NAME=typ
CORNER_NAME ?= slow
clock-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl STAGE_DB=$(STAGE) CORNERS=$(CORNER_NAME) \
	  'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(call DRIVER_LIB,TT) $$(SRAM_LIB)' \
	  REPORT_FILE=$(WORK_HOME)/reports/asap7/lancetfish_ppp/$(FLOW_VARIANT)/clock_$(STAGE)_$(CORNER_NAME).txt \
	  RUN_LOG_NAME_STEM=clock_$(STAGE)_$(CORNER_NAME)

# Hold buffers that one corner alone asks for on a saved stage, with those of the stage removed:
# make hold-by-corner STAGE=4_cts CORNER_NAME=fast HOLD_CELLS='HB1xp67_ASAP7_75t_L ...'
HOLD_CELLS ?=
hold-by-corner:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_by_corner.tcl STAGE_DB=$(STAGE) CORNERS=$(CORNER_NAME) \
	  HOLD_CELLS='$(HOLD_CELLS)' \
	  REPORT_FILE=$(WORK_HOME)/reports/asap7/lancetfish_ppp/$(FLOW_VARIANT)/hold_$(STAGE)_$(CORNER_NAME).txt \
	  RUN_LOG_NAME_STEM=hold_$(STAGE)_$(CORNER_NAME)

# Where the hold buffers of a saved stage sit, and the scan pairs with one by clock arrival, at one
# corner: make hold-paths STAGE=4_cts CORNER_NAME=fast (SPEF_FILE=... for extracted wires)
hold-paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_paths.tcl STAGE_DB=$(STAGE) CORNERS=$(CORNER_NAME) \
	  SPEF_FILE='$(SPEF_FILE)' \
	  REPORT_FILE=$(WORK_HOME)/reports/asap7/lancetfish_ppp/$(FLOW_VARIANT)/hold_paths_$(STAGE)_$(CORNER_NAME).txt \
	  RUN_LOG_NAME_STEM=hold_paths_$(STAGE)_$(CORNER_NAME)

# OWN LAYOUT CHECKS
# Each runs on the final database in a session of one corner.
.PHONY: shift-timing shift-timing-corner layout-figures layout-figures-corner
# Scan shift timed with scan_en free, at SS and FF
shift-timing:
	$(MAKE) --no-print-directory shift-timing-corner CORNER_NAME=slow
	$(MAKE) --no-print-directory shift-timing-corner CORNER_NAME=fast

# RESULTS_DIR may name another folder, for the check's own test, whose log then gets a name of its
# own so that it never replaces the check's log of the real layout.
shift-timing-corner:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/shift_timing.tcl STAGE_DB=6_final CORNERS=$(CORNER_NAME) \
	  RUN_LOG_NAME_STEM=shift_timing_$(CORNER_NAME)$(if $(RESULTS_DIR),_test RESULTS_DIR=$(RESULTS_DIR))

# Utilization, clock gating and SLVT shares, and the clock insertion and skew at the registers
layout-figures:
	$(MAKE) --no-print-directory layout-figures-corner CORNER_NAME=slow
	$(MAKE) --no-print-directory layout-figures-corner CORNER_NAME=fast

layout-figures-corner:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_figures.tcl STAGE_DB=6_final CORNERS=$(CORNER_NAME) \
	  RUN_LOG_NAME_STEM=layout_figures_$(CORNER_NAME)$(if $(RESULTS_DIR),_test RESULTS_DIR=$(RESULTS_DIR))

# SIGN-OFF
# Every result from the committed files to GDS, the whole sign-off run, then the project's own checks.
# Each step runs even when an earlier one fails, and the target fails if any did.
OWN_CHECKS = shift-timing layout-figures scan-shift reset-xcheck power own-test

# Every program and Python module that the target reaches is looked for before the flow starts, so
# that a missing one stops it at once rather than after the layout.
SIGNOFF_TOOLS   = openroad yosys klayout verilator iverilog vvp signoff
SIGNOFF_MODULES = pytest
.PHONY: prerequisites
prerequisites:
	@missing=""; \
	for tool in $(SIGNOFF_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	for module in $(SIGNOFF_MODULES); do python3 -c "import $$module" 2> /dev/null || missing="$$missing python3-$$module"; done; \
	if [ -n "$$missing" ]; then echo "prerequisites: not found:$$missing (README, Tools)"; exit 1; fi; \
	echo "prerequisites: $(SIGNOFF_TOOLS) and Python's $(SIGNOFF_MODULES) found"

# After a change that moves the main figures, RECORD=--record renews runs/signoff.csv, which is then
# committed with the run record.
RECORD ?=
signoff: prerequisites final
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(SIGNOFF) $(RECORD) --out $(SIGNOFF_OUT)/lancetfish_ppp > $(SIGNOFF_OUT)/signoff.txt 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/signoff.txt; \
	tail -n 1 $(SIGNOFF_OUT)/signoff.txt | grep -q '^SIGNOFF PASS' || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# OWN GATE-LEVEL CHECKS
.PHONY: scan-shift reset-xcheck own-test
scan-shift:
	python3 scripts/scan_shift.py $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.txt

reset-xcheck:
	python3 scripts/reset_xcheck.py $(RESULTS)/6_final.v

# The own checks' tests, each on a broken copy of the final database or netlist
own-test:
	python3 -m pytest -q tests/test_shift_timing.py tests/test_layout_figures.py tests/test_scan_shift.py tests/test_reset_xcheck.py

# POWER
# Standard-cell power of the final layout for the workload, idle and inner-zone runs, SRAMs apart,
# with a report of each load in the hand-off folder
.PHONY: power
power:
	python3 scripts/power.py --reports $(HANDOFF)/power

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty for each corner, netlist, SPEF for each corner, SDC and the power
# reports, gathered in build/handoff, after `make signoff` on the same build: the SPEF files are
# sign-off's extraction of the layout it judged. Each timing view is written in a session of its own
# corner, so that the fast view keeps the fast delays, from sign-off's SPEF and without the ports'
# driving cell, which write_timing_model would add to every arc. NUM_CORES must be the one the
# layout was built with, or `final` builds it again.
HANDOFF := build/handoff
SIGNOFF_SPEF = $(SIGNOFF_OUT)/lancetfish_ppp/parasitics
.PHONY: views views-corner
views: prerequisites final
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(ORFS) do-generate_abstract CORNERS=slow
	$(MAKE) --no-print-directory views-corner CORNER_NAME=slow SPEF_CORNER=SS
	$(MAKE) --no-print-directory views-corner CORNER_NAME=fast SPEF_CORNER=FF
	cp $(RESULTS)/6_final.gds $(RESULTS)/lancetfish_ppp.lef $(RESULTS)/6_final.v $(HANDOFF)
	for corner in SS TT FF; do cp $(SIGNOFF_SPEF)/$$corner.spef $(HANDOFF)/lancetfish_ppp_$$corner.spef || exit 1; done
	cp constraints/func.sdc constraints/shift.sdc constraints/common.tcl $(HANDOFF)
	$(MAKE) --no-print-directory power
	$(MAKE) --no-print-directory check-views

# Each view loaded by the tool that reads it, and the timing views' port arcs beside sign-off's
.PHONY: check-views
check-views:
	python3 scripts/check_views.py --views $(HANDOFF) --signoff $(SIGNOFF_OUT)/lancetfish_ppp --work build/views_check
	python3 -m pytest -q tests/test_check_views.py

# TIMING TRIAGE
# Failing and near-critical endpoints of sign-off's path reports, as a table for the run records:
# make triage TRIAGE_ARGS='--near 30 --format simple'
SIGNOFF_TIMING := $(SIGNOFF_OUT)/lancetfish_ppp/timing
.PHONY: triage
triage:
	python3 scripts/timing_triage.py $(TRIAGE_ARGS) \
	  $(foreach check,setup hold,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(SIGNOFF_TIMING)/$(mode)/$(corner)/$(check).rpt)))

views-corner:
	mkdir -p $(HANDOFF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl STAGE_DB=6_final CORNERS=$(CORNER_NAME) \
	  SPEF_FILE=$(abspath $(SIGNOFF_SPEF)/$(SPEF_CORNER).spef) \
	  VIEW_DIR=$(abspath $(HANDOFF)) RUN_LOG_NAME_STEM=views_$(CORNER_NAME)
