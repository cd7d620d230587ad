# ============================================================================
# Makefile    sfrm implementation flow and its checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.DEFAULT_GOAL := place

PYTHON   ?= python3
BUILD    ?= build/sfrm
REPORTS  := $(BUILD)/reports
LOGS     := $(BUILD)/logs
STAMPS   := $(BUILD)/stamps
OPENROAD := openroad -exit -no_init -no_splash

# ----------------------------------------------------------------------------
# Design inputs
# ----------------------------------------------------------------------------

# RTL in the order of design.json, or every file in rtl/ until it exists
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/sfrm_pkg.sv $(filter-out rtl/sfrm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files: design.json could not be read)
endif

# The flow constraints leave the test pins free; every file they source is
# an input too.
SDC_FILES ?= constraints/flow.sdc
SDC_INPUTS := $(sort $(SDC_FILES) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl)

# Tool versions go into every stage's hash, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell yosys -V 2>&1; openroad -version 2>&1)

export FLOW_BUILD := $(BUILD)
export FLOW_RTL   := $(RTL_FILES)
export FLOW_SDC   := $(SDC_FILES)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage names its script, its inputs and the sections of config.tcl it
# reads. A stage runs again only when the hash of these changes.
STAGES := synth floorplan pdn place cts route eco finish

LIBRARY := flow/lib/common.tcl flow/lib/report.tcl

synth_output       := $(BUILD)/synth.v
synth_command      := yosys -c flow/synth.tcl
synth_inputs       := flow/synth.tcl flow/lib/report.tcl $(RTL_FILES)
synth_sections     := Design Platform Synthesis Scan

floorplan_output   := $(BUILD)/floorplan.odb
floorplan_command  := $(OPENROAD) flow/floorplan.tcl
floorplan_inputs   := flow/floorplan.tcl flow/scan.tcl $(LIBRARY) constraints/pins_release_1.1.txt $(BUILD)/synth.v
floorplan_sections := Design Platform Scan Floorplan

pdn_output         := $(BUILD)/pdn.odb
pdn_command        := $(OPENROAD) flow/pdn.tcl
pdn_inputs         := flow/pdn.tcl $(LIBRARY) $(BUILD)/floorplan.odb
pdn_sections       := Design Platform Floorplan Power

place_output       := $(BUILD)/place.odb
place_command      := $(OPENROAD) flow/place.tcl
place_inputs       := flow/place.tcl flow/scan.tcl flow/spares.tcl $(LIBRARY) constraints/pins_release_1.1.txt \
                      $(SDC_INPUTS) $(BUILD)/pdn.odb
place_sections     := Design Platform Scan Floorplan Placement Spares

cts_output         := $(BUILD)/cts.odb
cts_command        := $(OPENROAD) flow/cts.tcl
cts_inputs         := flow/cts.tcl flow/scan.tcl flow/lib/timing.tcl $(LIBRARY) $(SDC_INPUTS) $(BUILD)/place.odb
cts_sections       := Design Platform Scan Placement Spares Clock Repair Estimate

route_output       := $(BUILD)/route.odb
route_command      := $(OPENROAD) flow/route.tcl
route_inputs       := flow/route.tcl flow/lib/timing.tcl $(LIBRARY) $(SDC_INPUTS) $(BUILD)/cts.odb
route_sections     := Design Platform Placement Repair Routing

eco_output         := $(BUILD)/eco.odb
eco_command        := $(OPENROAD) flow/eco.tcl
eco_inputs         := flow/eco.tcl flow/extract.tcl flow/lib/timing.tcl $(LIBRARY) $(SDC_INPUTS) $(BUILD)/route.odb
eco_sections       := Design Platform Placement Repair Routing ECO Finishing

# The GDS stands for the final database, DEF, netlist and SPEF written
# beside it.
finish_output      := $(BUILD)/final.gds
finish_command     := QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl
finish_inputs      := flow/finish.tcl flow/lib/timing.tcl $(LIBRARY) $(SDC_INPUTS) $(BUILD)/eco.odb
finish_sections    := Design Platform Placement Finishing

# Sections of config.tcl by their ruled titles
config_sections = awk -v wanted=" $(1) " \
  'previous ~ /^\# -+$$/ && /^\# [A-Z]/ { title = $$2 } { previous = $$0 } index(wanted, " " title " ")' \
  flow/config.tcl

define stage_rules
$(STAMPS)/$(1).sha: $$($(1)_inputs) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $$($(1)_inputs) && \
	   $$(call config_sections,$$($(1)_sections)) | grep -q . && \
	   $$(call config_sections,$$($(1)_sections)) && \
	   echo "$$(FLOW_BUILD) $$(FLOW_RTL) $$(FLOW_SDC) $$(TOOL_VERSIONS)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_output): $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$$$(date +%s); \
	if ! $$($(1)_command) > $(LOGS)/$(1).log 2>&1; then \
	  tail -n 20 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; \
	fi; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	touch $(REPORTS)/runtime.txt; sed -i "/^$(1) /d" $(REPORTS)/runtime.txt; \
	echo "$(1) $$$$seconds" >> $(REPORTS)/runtime.txt; \
	echo "$(1): done in $$$$seconds s"

.PHONY: $(1)
$(1): $$($(1)_output)
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Checks and reports on the placed design
# ----------------------------------------------------------------------------
PLACED ?= $(BUILD)/place.odb

.PHONY: check-floorplan check-constraints check-pins check-spares clock-estimate slvt-share image spares-image \
  unit-locations ci-flow

check-floorplan: $(PLACED)
	CHECK_ODB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt

check-constraints: $(PLACED)
	CHECK_ODB=$(PLACED) $(OPENROAD) scripts/check_constraints.tcl 2>&1 | tee $(REPORTS)/check_constraints.txt

# The placed database has the chains as stitched, and the tree stage
# reorders them for every later one.
SCAN_ORDER_FILE = $(if $(filter $(BUILD)/place.odb,$(PLACED)),$(BUILD)/scan_chains_placed.txt,$(BUILD)/scan_chains_order.txt)

# Spare clusters: reach from every logic cell, contents, ties, open outputs
check-spares: $(PLACED)
	CHECK_ODB=$(PLACED) CHECK_ORDER=$(SCAN_ORDER_FILE) $(OPENROAD) scripts/check_spares.tcl 2>&1 \
	  | tee $(REPORTS)/check_spares.txt

# At placement the tree is a trial one, thrown away afterwards, so insertion
# and skew are reported and not held to their limits (CLOCK_GATE=1 holds them).
TRIAL      := $(BUILD)/clock_trial.odb
CLOCK_GATE ?= 0
CLOCK_MODES ?= func shift capture

$(TRIAL): $(PLACED)
	CHECK_ODB=$(PLACED) CHECK_TRIAL=$@ $(OPENROAD) scripts/clock_trial.tcl > $(LOGS)/clock_trial.log 2>&1

clock-estimate: $(TRIAL)
	@rm -f $(REPORTS)/clock_estimate.txt; status=0; \
	for mode in $(CLOCK_MODES); do \
	  CHECK_ODB=$(TRIAL) CHECK_MODE=$$mode CHECK_GATE=$(CLOCK_GATE) \
	    $(OPENROAD) scripts/clock_estimate.tcl > $(LOGS)/clock_estimate_$$mode.log 2>&1 || status=1; \
	  sed -n '/^mode /,$$p' $(LOGS)/clock_estimate_$$mode.log >> $(REPORTS)/clock_estimate.txt; \
	done; \
	cat $(REPORTS)/clock_estimate.txt; exit $$status

check-pins: $(PLACED)
	CHECK_ODB=$(PLACED) CHECK_REFERENCE=constraints/pins_release_1.1.txt $(OPENROAD) scripts/check_pins.tcl 2>&1 \
	  | tee $(REPORTS)/check_pins.txt

slvt-share: $(PLACED)
	CHECK_ODB=$(PLACED) $(OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(REPORTS)/slvt_share.txt

image: $(PLACED)
	CHECK_ODB=$(PLACED) CHECK_IMAGE=$(REPORTS)/place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_image.tcl > $(LOGS)/image.log 2>&1

# The spare clusters highlighted on the final layout
spares-image: $(BUILD)/final.gds
	CHECK_ODB=$(FINAL) CHECK_IMAGE=$(REPORTS)/spares.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD:-exit=-gui -exit) scripts/spares_image.tcl < /dev/null > $(LOGS)/spares_image.log 2>&1 \
	  || { tail -n 5 $(LOGS)/spares_image.log; exit 1; }
	@grep '^image:' $(LOGS)/spares_image.log

# Register positions of each unit, to compare with the planned regions
unit-locations: $(PLACED)
	CHECK_ODB=$(PLACED) $(OPENROAD) scripts/unit_locations.tcl 2>&1 | tee $(REPORTS)/unit_locations.txt

# Every check runs even after one has failed, and the target then fails.
ci-flow: place
	$(MAKE) --no-print-directory -k check-constraints check-floorplan check-pins check-spares slvt-share \
	  clock-estimate image

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Checks on the built tree and the final layout
# ----------------------------------------------------------------------------
FINAL := $(BUILD)/final.odb
SPEF  := $(BUILD)/final.spef

.PHONY: clock-tree hold-cells final-checks signoff

# Insertion and skew of the real tree on the extracted layout, held to
# their limits in every mode
clock-tree: $(BUILD)/final.gds
	@rm -f $(REPORTS)/clock_tree.txt; status=0; \
	for mode in $(CLOCK_MODES); do \
	  CHECK_ODB=$(FINAL) CHECK_SPEF=$(SPEF) CHECK_MODE=$$mode CHECK_GATE=1 \
	    $(OPENROAD) scripts/clock_estimate.tcl > $(LOGS)/clock_tree_$$mode.log 2>&1 || status=1; \
	  sed -n '/^mode /,$$p' $(LOGS)/clock_tree_$$mode.log >> $(REPORTS)/clock_tree.txt; \
	done; \
	cat $(REPORTS)/clock_tree.txt; exit $$status

# Hold cells of every stage on the final layout, against the release target
hold-cells: $(BUILD)/final.gds
	CHECK_ODB=$(FINAL) CHECK_STAGES="$(BUILD)/cts.odb $(BUILD)/route.odb $(BUILD)/eco.odb" \
	  CHECK_LIMIT=$$(sed -n 's/^set limit_hold_cells *//p' flow/config.tcl) \
	  $(OPENROAD) scripts/hold_cells.tcl 2>&1 | tee $(REPORTS)/hold_cells.txt

final-checks: $(BUILD)/final.gds
	$(MAKE) --no-print-directory -k PLACED=$(FINAL) check-constraints check-pins check-spares slvt-share \
	  clock-tree hold-cells scan-sim reset-sim

# The whole sign-off on the final layout, then the project's own checks.
# Each part runs to the end, and the target fails if one failed. The runs' figures are written
# to runs/signoff.csv.
SIGNOFF_FULL_JOBS ?= 8

signoff: $(BUILD)/final.gds
	@status=0; \
	$(SIGNOFF) -j $(SIGNOFF_FULL_JOBS) --record 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views: GDS, abstract, timing models, netlist, SPEF and SDC
# ----------------------------------------------------------------------------
VIEW_BUILD     ?= $(BUILD)
VIEW_LOGS       = $(VIEW_BUILD)/logs
VIEW_NAME      := sfrm
VIEW_CORNERS   ?= SS TT FF
VIEW_MODES     ?= func shift capture
VIEW_JOBS      ?= 3
SIGNOFF_REPORT ?= build/signoff/sfrm/report.json
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
STA            := sta -no_init -no_splash -exit

# The checks read the views from VIEW_DIR and work in VIEW_WORK, so that
# they can be pointed at another copy of the views.
export VIEW_DIR  ?= $(VIEW_BUILD)/views
export VIEW_WORK ?= $(VIEW_BUILD)/views_work

.PHONY: views views-write views-check views-tables

views: $(VIEW_BUILD)/final.gds
	@$(MAKE) --no-print-directory views-write
	@$(MAKE) --no-print-directory views-check

# Every session runs on one thread, VIEW_JOBS of them at a time.
views-write: $(VIEW_BUILD)/final.gds
	@rm -rf $(VIEW_DIR) $(VIEW_WORK)
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK) $(VIEW_LOGS)
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do echo $$mode $$corner; done; done | \
	  FLOW_BUILD=$(VIEW_BUILD) xargs -P $(VIEW_JOBS) -n 2 sh -c 'VIEW_MODE=$$0 VIEW_CORNER=$$1 $(OPENROAD) flow/views_sdc.tcl \
	    > $(VIEW_LOGS)/views_sdc_$$0_$$1.log 2>&1 || { tail -n 5 $(VIEW_LOGS)/views_sdc_$$0_$$1.log; \
	    echo "views: SDC of $$0 at $$1 FAILED"; exit 1; }'
	@printf '%s\n' $(VIEW_CORNERS) | \
	  FLOW_BUILD=$(VIEW_BUILD) xargs -P $(VIEW_JOBS) -n 1 sh -c 'VIEW_CORNER=$$0 $(OPENROAD) flow/views.tcl \
	    > $(VIEW_LOGS)/views_$$0.log 2>&1 || { tail -n 5 $(VIEW_LOGS)/views_$$0.log; \
	    echo "views: model at $$0 FAILED"; exit 1; }'
	cp $(VIEW_BUILD)/final.gds $(VIEW_DIR)/$(VIEW_NAME).gds
	for corner in $(VIEW_CORNERS); do cp $(VIEW_BUILD)/final.spef $(VIEW_DIR)/$(VIEW_NAME)_$$corner.spef; done
	cp $(VIEW_BUILD)/scan_chains.txt $(VIEW_DIR)/$(VIEW_NAME)_scan_chains.txt
	cp $(VIEW_BUILD)/scan_chains_order.txt $(VIEW_DIR)/$(VIEW_NAME)_scan_order.txt

# Each view is read by the tool that consumes it, and the netlist is timed
# with its SPEF and SDC in every mode and corner against sign-off. Every
# check runs, and the target fails if one failed.
views-check:
	@mkdir -p $(VIEW_WORK)/timing $(VIEW_LOGS)
	@status=0; \
	FLOW_BUILD=$(VIEW_BUILD) $(OPENROAD) scripts/views_abstract.tcl > $(VIEW_LOGS)/views_abstract.log 2>&1 \
	  || { tail -n 5 $(VIEW_LOGS)/views_abstract.log; status=1; }; \
	$(KLAYOUT_PYTHON) scripts/views_layout.py --pins $(VIEW_WORK)/pins.txt --gds $(VIEW_DIR)/$(VIEW_NAME).gds \
	  --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --top $(VIEW_NAME) 2>&1 \
	  | tee $(VIEW_WORK)/layout.txt || status=1; \
	FLOW_BUILD=$(VIEW_BUILD) VIEW_CORNERS="$(VIEW_CORNERS)" $(STA) scripts/views_liberty.tcl > $(VIEW_LOGS)/views_liberty.log 2>&1 \
	  || status=1; \
	grep '^\(Error\|views\):' $(VIEW_LOGS)/views_liberty.log | tee $(VIEW_WORK)/liberty.txt; \
	rm -f $(VIEW_WORK)/timing/*.txt; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do echo $$mode $$corner; done; done | \
	  FLOW_BUILD=$(VIEW_BUILD) xargs -P $(VIEW_JOBS) -n 2 sh -c 'VIEW_MODE=$$0 VIEW_CORNER=$$1 VIEW_RESULT=$(VIEW_WORK)/timing/$$0_$$1.txt \
	    $(STA) scripts/views_timing.tcl > $(VIEW_LOGS)/views_timing_$$0_$$1.log 2>&1 \
	    || { grep "^Error" $(VIEW_LOGS)/views_timing_$$0_$$1.log; exit 1; }' || status=1; \
	$(PYTHON) scripts/views_compare.py --report $(SIGNOFF_REPORT) --odb $(VIEW_BUILD)/final.odb --results $(VIEW_WORK)/timing \
	  --sdc $(VIEW_DIR)/$(VIEW_NAME)_MODE_CORNER.sdc --modes "$(VIEW_MODES)" --corners "$(VIEW_CORNERS)" \
	  --table $(VIEW_DIR)/timing_compare.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "views-check: FAILED"; else echo "views-check: passed"; fi; \
	exit $$status

# Figure tables of the integration notes, from the checked views and the
# reports of the same run
VIEW_RUN ?= this build

views-tables:
	$(PYTHON) scripts/views_tables.py --run "$(VIEW_RUN)" --pins $(VIEW_WORK)/pins.txt \
	  --report $(SIGNOFF_REPORT) --clock-tree $(VIEW_BUILD)/reports/clock_tree.txt --timing $(VIEW_WORK)/timing \
	  --compare $(VIEW_DIR)/timing_compare.txt --chains $(VIEW_DIR)/$(VIEW_NAME)_scan_chains.txt \
	  --modes "$(VIEW_MODES)" --corners "$(VIEW_CORNERS)" > $(VIEW_DIR)/integration_tables.rst
	@cat $(VIEW_DIR)/integration_tables.rst

# ----------------------------------------------------------------------------
# Function: testbench, coverage, mutants, model and controller simulations
# ----------------------------------------------------------------------------
SIGNOFF      := signoff run signoff/sfrm.toml
SIGNOFF_JOBS ?= 6

.PHONY: bench model-test occ-sim early ci

# The locked goals include the die area, which only a layout gives, so they
# are judged by the whole sign-off.
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

model-test:
	bash tests/model/run.sh

occ-sim:
	bash tests/occ/run.sh

# Constraints and taps in every mode and corner, on the placed database
early: $(PLACED)
	$(SIGNOFF) --early $(PLACED) -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Own checks: scan shift and four-state reset simulations
# ----------------------------------------------------------------------------
.PHONY: scan-sim reset-sim

# Shift through every chain of the netlist written from PLACED
# (make scan-sim PLACED=build/sfrm/final.odb on the final layout)
scan-sim: $(PLACED)
	SCAN_ODB=$(PLACED) SCAN_CHAINS=$(BUILD)/scan_chains.txt SCAN_ORDER=$(SCAN_ORDER_FILE) bash tests/scan/run.sh

# No control output unknown after the resets, from an all-X start
reset-sim:
	bash tests/reset/run.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	$(MAKE) --no-print-directory -k bench model-test occ-sim reset-sim ci-flow scan-sim early


# ----------------------------------------------------------------------------
# Functional ECO on the routed database of a build
# ----------------------------------------------------------------------------
include eco/eco.mk
