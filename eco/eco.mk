# ============================================================================
# eco.mk    release 1.1 as an ECO on the routed 1.0 layout
# ============================================================================

# The ECO reads the signed-off 1.0 build in ECO11_BASE and never builds it:
# the 1.0 files are hashed by each step but are no prerequisites, so make
# runs no 1.0 stage for them.
ECO11         := build/eco11
ECO11_BASE    ?= $(BUILD)
ECO11_REPORTS := $(ECO11)/reports
ECO11_LOGS    := $(ECO11)/logs
ECO11_STAMPS  := $(ECO11)/stamps
ECO11_SOURCE  := $(ECO11)/src

# Design sources, and the patches applied to them in this order
ECO11_SOURCE_DIRS := rtl model tb tests
ECO11_SOURCE_FILES = $(shell find $(ECO11_SOURCE_DIRS) -type f | sort) design.json
ECO11_PATCHES     := eco/rtl.patch $(wildcard eco/bench.patch)
ECO11_RTL         := $(addprefix $(ECO11_SOURCE)/,$(RTL_FILES))

ECO11_ENV := FLOW_BUILD=$(ECO11) FLOW_RTL="$(ECO11_RTL)" FLOW_SDC="$(SDC_FILES)" ECO_BASE=$(ECO11_BASE)
ECO11_LIBRARY := eco/config.tcl eco/lib.tcl flow/lib/common.tcl flow/lib/report.tcl

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Each step names its output, command, prerequisites, further files whose
# content it depends on and the sections of flow/config.tcl that it reads,
# like the stages of the Makefile. Synthesis hashes the patched RTL alone,
# so that a change to the bench patch leaves it be.
ECO11_STEPS := source synth registers cone import place route finish timing changes

eco11_source_output    := $(ECO11_SOURCE)/sources.sha256
eco11_source_command    = $(eco11_source)
eco11_source_inputs    := $(ECO11_PATCHES)
eco11_source_hashed     = $(ECO11_SOURCE_FILES)
eco11_source_sections  := Design

eco11_synth_output     := $(ECO11)/synth.v
eco11_synth_command    := yosys -c flow/synth.tcl
eco11_synth_inputs     := flow/synth.tcl flow/lib/report.tcl
eco11_synth_hashed      = $(ECO11_RTL)
eco11_synth_after      := $(eco11_source_output)
eco11_synth_sections   := Design Platform Synthesis Scan

eco11_registers_output   := $(ECO11)/eco_registers.txt
eco11_registers_command  := yosys -c eco/registers.tcl
eco11_registers_inputs   := eco/registers.tcl eco/config.tcl $(eco11_synth_output)
eco11_registers_hashed   := $(ECO11_BASE)/synth.v
eco11_registers_sections := Design Platform Synthesis Scan

eco11_cone_output      := $(ECO11)/eco_cone.tcl
eco11_cone_command     := $(OPENROAD) eco/cone.tcl
eco11_cone_inputs      := eco/cone.tcl $(ECO11_LIBRARY) $(eco11_synth_output) $(eco11_registers_output)
eco11_cone_hashed      :=
eco11_cone_sections    := Design Platform Scan

eco11_import_output    := $(ECO11)/eco_import.odb
eco11_import_command   := $(OPENROAD) eco/import.tcl
eco11_import_inputs    := eco/import.tcl $(ECO11_LIBRARY) $(eco11_cone_output)
eco11_import_hashed    := $(ECO11_BASE)/final.odb $(ECO11_BASE)/scan_chains.txt $(ECO11_BASE)/scan_chains_order.txt
eco11_import_sections  := Design Platform Scan

eco11_place_output     := $(ECO11)/eco_placed.odb
eco11_place_command    := $(OPENROAD) eco/place.tcl
eco11_place_inputs     := eco/place.tcl $(ECO11_LIBRARY) $(eco11_import_output) $(eco11_cone_output)
eco11_place_hashed     :=
eco11_place_sections   := Design Platform Placement Routing ECO

eco11_route_output     := $(ECO11)/eco.odb
eco11_route_command    := $(OPENROAD) eco/route.tcl
eco11_route_inputs     := eco/route.tcl $(ECO11_LIBRARY) $(eco11_place_output)
eco11_route_hashed     :=
eco11_route_sections   := Design Platform Placement Routing

# The project's own finish, which reads eco.odb of its build folder. The
# GDS stands for the database, DEF, netlist and SPEF written beside it.
eco11_finish_output    := $(ECO11)/final.gds
eco11_finish_command   := QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl
eco11_finish_inputs    := flow/finish.tcl flow/lib/timing.tcl $(LIBRARY) $(SDC_INPUTS) $(eco11_route_output)
eco11_finish_hashed    :=
eco11_finish_sections  := Design Platform Placement Finishing

# Setup and hold of every mode at both corners on the extracted wires
ECO11_MODES ?= func shift capture

eco11_timing_output    := $(ECO11_REPORTS)/eco_timing.txt
eco11_timing_command    = $(eco11_timing)
eco11_timing_inputs    := eco/timing.tcl flow/lib/timing.tcl $(ECO11_LIBRARY) $(SDC_INPUTS) $(eco11_finish_output)
eco11_timing_hashed    :=
eco11_timing_sections  := Design Platform Clock Repair

# Cells and nets that differ from 1.0, from the two DEF files. A 1.0 cell
# that moved stops the build.
eco11_changes_output    := $(ECO11_REPORTS)/eco_layout_changes.txt
eco11_changes_command   := $(PYTHON) eco/layout_changes.py --base $(ECO11_BASE)/final.def --eco $(ECO11)/final.def \
                            --report $(ECO11_REPORTS)/eco_layout_changes.txt
eco11_changes_inputs    := eco/layout_changes.py $(eco11_finish_output)
eco11_changes_hashed    := $(ECO11_BASE)/final.def
eco11_changes_sections  := Design

# Patched copy of the design sources
define eco11_source
rm -rf $(ECO11_SOURCE) && mkdir -p $(ECO11_SOURCE) && \
cp -r $(ECO11_SOURCE_DIRS) design.json $(ECO11_SOURCE)/ && \
for patch in $(ECO11_PATCHES); do \
  echo "patch $$patch" && patch -p1 --forward --no-backup-if-mismatch -d $(ECO11_SOURCE) < $$patch || exit 1; \
done && \
if find $(ECO11_SOURCE) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "rejected hunks"; exit 1; fi && \
{ echo "# Patched design sources, written by eco/eco.mk ($(ECO11_PATCHES))"; \
  ( cd $(ECO11_SOURCE) && find . -type f ! -name 'sources.sha256*' | sort | xargs sha256sum ); } \
  > $(ECO11_SOURCE)/sources.sha256.tmp && \
mv $(ECO11_SOURCE)/sources.sha256.tmp $(ECO11_SOURCE)/sources.sha256
endef

define eco11_timing
rm -f $(ECO11_REPORTS)/eco_timing_*.txt && \
for mode in $(ECO11_MODES); do \
  ECO_MODE=$$mode ECO_TIMING_ODB=$(ECO11)/final.odb ECO_TIMING_SPEF=$(ECO11)/final.spef \
    ECO_TIMING_RESULT=$(ECO11_REPORTS)/eco_timing_$$mode.txt \
    $(OPENROAD) eco/timing.tcl > $(ECO11_LOGS)/timing_$$mode.log 2>&1 \
    || { tail -n 20 $(ECO11_LOGS)/timing_$$mode.log; exit 1; }; \
done && \
{ echo "# Worst slack per mode, corner and clock on the extracted ECO layout, written by eco/timing.tcl"; \
  head -n 1 $(ECO11_REPORTS)/eco_timing_func.txt; \
  for mode in $(ECO11_MODES); do tail -n +2 $(ECO11_REPORTS)/eco_timing_$$mode.txt; done; } \
  > $(ECO11_REPORTS)/eco_timing.txt.tmp && \
mv $(ECO11_REPORTS)/eco_timing.txt.tmp $(ECO11_REPORTS)/eco_timing.txt && \
cat $(ECO11_REPORTS)/eco_timing.txt
endef

define eco11_rules
$(ECO11_STAMPS)/$(1).sha: $$(eco11_$(1)_inputs) FORCE | $$(eco11_$(1)_after)
	@mkdir -p $(ECO11_STAMPS)
	@{ sha256sum $$(eco11_$(1)_inputs) $$(eco11_$(1)_hashed) && \
	   $$(call config_sections,$$(eco11_$(1)_sections)) | grep -q . && \
	   $$(call config_sections,$$(eco11_$(1)_sections)) && \
	   echo '$$(ECO11_ENV) $$(ECO11_MODES) $$(TOOL_VERSIONS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(eco11_$(1)_output): $(ECO11_STAMPS)/$(1).sha
	@mkdir -p $(ECO11_LOGS) $(ECO11_REPORTS)
	@echo "eco11 $(1): running, log in $(ECO11_LOGS)/$(1).log"
	@start=$$$$(date +%s); \
	if ! ( export $(ECO11_ENV); $$(eco11_$(1)_command) ) > $(ECO11_LOGS)/$(1).log 2>&1; then \
	  tail -n 20 $(ECO11_LOGS)/$(1).log; echo "eco11 $(1): FAILED"; exit 1; \
	fi; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	touch $(ECO11_REPORTS)/runtime.txt; sed -i "/^$(1) /d" $(ECO11_REPORTS)/runtime.txt; \
	echo "$(1) $$$$seconds" >> $(ECO11_REPORTS)/runtime.txt; \
	echo "eco11 $(1): done in $$$$seconds s"
endef

$(foreach step,$(ECO11_STEPS),$(eval $(call eco11_rules,$(step))))

.PHONY: eco11-source eco11-synth eco11 eco11-checks

eco11-source: $(eco11_source_output)

eco11-synth: $(eco11_synth_output)

eco11: $(eco11_finish_output) $(eco11_timing_output) $(eco11_changes_output)

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------
ECO11_FINAL := $(ECO11)/final.odb
ECO11_SPEF  := $(ECO11)/final.spef
ECO11_CHECK_ENV := FLOW_BUILD=$(ECO11) FLOW_RTL="$(ECO11_RTL)" FLOW_SDC="$(SDC_FILES)"

.PHONY: eco11-clock-tree eco11-check-constraints eco11-slvt-share eco11-scan-sim eco11-scan-sim-wrong \
        eco11-reset-sim

# Every check runs even after one has failed, and the target then fails.
eco11-checks: $(eco11_finish_output)
	$(MAKE) --no-print-directory -k eco11-clock-tree eco11-check-constraints eco11-slvt-share \
	  eco11-scan-sim eco11-reset-sim

eco11-clock-tree: $(eco11_finish_output)
	@rm -f $(ECO11_REPORTS)/clock_tree.txt; status=0; \
	for mode in $(CLOCK_MODES); do \
	  $(ECO11_CHECK_ENV) CHECK_ODB=$(ECO11_FINAL) CHECK_SPEF=$(ECO11_SPEF) CHECK_MODE=$$mode CHECK_GATE=1 \
	    $(OPENROAD) scripts/clock_estimate.tcl > $(ECO11_LOGS)/clock_tree_$$mode.log 2>&1 || status=1; \
	  sed -n '/^mode /,$$p' $(ECO11_LOGS)/clock_tree_$$mode.log >> $(ECO11_REPORTS)/clock_tree.txt; \
	done; \
	cat $(ECO11_REPORTS)/clock_tree.txt; exit $$status

eco11-check-constraints: $(eco11_finish_output)
	$(ECO11_CHECK_ENV) CHECK_ODB=$(ECO11_FINAL) $(OPENROAD) scripts/check_constraints.tcl 2>&1 \
	  | tee $(ECO11_REPORTS)/check_constraints.txt

eco11-slvt-share: $(eco11_finish_output)
	$(ECO11_CHECK_ENV) CHECK_ODB=$(ECO11_FINAL) $(OPENROAD) scripts/slvt_share.tcl 2>&1 \
	  | tee $(ECO11_REPORTS)/slvt_share.txt

# The shift simulation of the final netlist with the ECO's chain files
eco11-scan-sim: $(eco11_finish_output)
	SCAN_ODB=$(ECO11_FINAL) SCAN_CHAINS=$(ECO11)/scan_chains.txt SCAN_ORDER=$(ECO11)/scan_chains_order.txt \
	  SCAN_BUILD=$(ECO11)/checks/scan bash tests/scan/run.sh 2>&1 | tee $(ECO11_REPORTS)/scan_sim.txt

# The same simulation with chain 5 given the wrong parity, where it must
# fail in the shift itself, which shows that it reads the chains it is given
eco11-scan-sim-wrong: $(eco11_finish_output)
	@mkdir -p $(ECO11)/checks
	@awk '$$1 == 5 { $$6 = ($$6 == "true") ? "inverting" : "true"; \
	  printf "%-6d %-9s %-12s %-13s %7d %s\n", $$1, $$2, $$3, $$4, $$5, $$6; next } { print }' \
	  $(ECO11)/scan_chains.txt > $(ECO11)/checks/scan_chains_wrong_parity.txt
	@if SCAN_ODB=$(ECO11_FINAL) SCAN_CHAINS=$(ECO11)/checks/scan_chains_wrong_parity.txt \
	    SCAN_ORDER=$(ECO11)/scan_chains_order.txt SCAN_BUILD=$(ECO11)/checks/scan_wrong \
	    bash tests/scan/run.sh > $(ECO11_LOGS)/scan_sim_wrong_parity.log 2>&1; then \
	  echo "eco11-scan-sim-wrong: the run with a wrong chain parity passed"; exit 1; \
	fi; \
	grep '^FAIL  ' $(ECO11_LOGS)/scan_sim_wrong_parity.log \
	  || { tail -n 5 $(ECO11_LOGS)/scan_sim_wrong_parity.log; \
	       echo "eco11-scan-sim-wrong: the run did not fail in the shift"; exit 1; }; \
	echo "eco11-scan-sim-wrong: a wrong parity of chain 5 fails as it must"

# The reset simulation reads the RTL, not the netlist, and runs here on
# the patched RTL.
eco11-reset-sim: $(eco11_source_output)
	RESET_BUILD=$(ECO11)/checks/reset bash tests/reset/run.sh $(ECO11_RTL) 2>&1 \
	  | tee $(ECO11_REPORTS)/reset_sim.txt

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
ECO11_SIGNOFF := signoff run signoff/sfrm-eco11.toml

.PHONY: eco11-bench eco11-signoff

# The configuration reads the patched sources through a design file of
# their own, whose paths lead into the copy.
$(ECO11)/design.json: $(eco11_source_output) design.json
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); copy = "$(ECO11_SOURCE)/"; \
	  design["files"] = [copy + name for name in design["files"]]; \
	  design["bench"]["files"] = [copy + name for name in design["bench"]["files"]]; \
	  design["model"] = copy + design["model"]; json.dump(design, sys.stdout, indent=2)' > $@

# Testbench of the patched RTL, which CI runs
eco11-bench: $(ECO11)/design.json
	$(ECO11_SIGNOFF) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco11-function

# The whole sign-off of the ECO's layout with its figures recorded, then the
# project's own checks on it. Both run to the end, and the target fails if
# either failed.
eco11-signoff: eco11 $(ECO11)/design.json
	@status=0; \
	$(ECO11_SIGNOFF) -j $(SIGNOFF_FULL_JOBS) --record 2>&1 | tee $(ECO11_LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory eco11-checks || status=1; \
	exit $$status

.PHONY: clean-eco11
clean-eco11:
	rm -rf $(ECO11)

# Pictures of the added cells, highlighted on the whole die and around them
.PHONY: eco11-image
eco11-image: $(eco11_finish_output)
	export $(ECO11_ENV); QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash eco/image.tcl \
	  < /dev/null > $(ECO11_LOGS)/image.log 2>&1 || { tail -n 5 $(ECO11_LOGS)/image.log; exit 1; }
	@grep '^image:' $(ECO11_LOGS)/image.log
