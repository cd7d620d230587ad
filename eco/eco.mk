# ============================================================================
# eco.mk    functional ECO on the routed database of a build
# ============================================================================

# The ECO reads the signed-off build in ECO_BASE and never builds it: the
# base files are hashed by each step but are no prerequisites, so make runs
# no stage of the base for them.
ECO_NAME    ?= eco
ECO_BASE    ?= $(BUILD)

# The patches apply to the sources that the base was built from. Once main
# has moved past the base's release, ECO_SOURCES names a checkout of that
# release.
ECO_SOURCES ?= .

ECO_DIR     := eco/$(ECO_NAME)
ECO         := build/$(ECO_NAME)
ECO_REPORTS := $(ECO)/reports
ECO_LOGS    := $(ECO)/logs
ECO_STAMPS  := $(ECO)/stamps
ECO_SOURCE  := $(ECO)/src

# Design sources, and the patches applied to a copy of them in this order.
# The RTL list is that of the source tree's design.json.
ECO_SOURCE_DIRS  := rtl model tb tests
ECO_SOURCE_FILES  = $(addprefix $(ECO_SOURCES)/,$(shell cd $(ECO_SOURCES) && find $(ECO_SOURCE_DIRS) -type f | sort) \
                      design.json)
ECO_PATCHES      := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/bench.patch)
ECO_CONFIG       := $(ECO_DIR)/config.tcl
ECO_RTL_FILES     = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                      $(ECO_SOURCES)/design.json)
ECO_RTL           = $(addprefix $(ECO_SOURCE)/,$(ECO_RTL_FILES))
ECO_BASE_FILES   := $(addprefix $(ECO_BASE)/,synth.v final.odb final.def scan_chains.txt scan_chains_order.txt)

ECO_ENV      = ECO_NAME=$(ECO_NAME) FLOW_BUILD=$(ECO) FLOW_RTL="$(ECO_RTL)" FLOW_SDC="$(SDC_FILES)" ECO_BASE=$(ECO_BASE)
ECO_LIBRARY := eco/config.tcl $(ECO_CONFIG) eco/lib.tcl flow/lib/common.tcl flow/lib/report.tcl

# ----------------------------------------------------------------------------
# Files of the ECO
# ----------------------------------------------------------------------------

# Each missing file stops the build at once with its name, before any step
# runs. An existing one is up to date, so these recipes run only for a
# missing file.
$(ECO_DIR)/rtl.patch $(ECO_CONFIG):
	@echo "$(ECO_NAME): $@ not found. ECO $(ECO_NAME) needs rtl.patch, config.tcl and an optional" \
	  "bench.patch in $(ECO_DIR)/ (ECO_NAME names the ECO)."
	@exit 1

signoff/sfrm-$(ECO_NAME).toml:
	@echo "$(ECO_NAME): $@ not found. The sign-off of ECO $(ECO_NAME) reads this configuration."
	@exit 1

# The name becomes a folder and the prefix of every cell that the ECO adds.
define eco_name_check
case '$(ECO_NAME)' in \
  '' | [!A-Za-z]* | *[!A-Za-z0-9_]*) echo "ECO_NAME '$(ECO_NAME)' is not a plain identifier"; exit 1;; \
esac
endef

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Each step names its output, command, prerequisites, further files whose
# content it depends on and the sections of flow/config.tcl that it reads,
# like the stages of the Makefile. Synthesis hashes the patched RTL alone,
# so that a change to the bench patch leaves it be.
ECO_STEPS := source synth registers cone import place route finish timing changes

eco_source_output      := $(ECO_SOURCE)/sources.sha256
eco_source_command      = $(eco_source)
eco_source_inputs      := $(ECO_PATCHES)
eco_source_hashed       = $(ECO_SOURCE_FILES)
eco_source_sections    := Design

eco_synth_output       := $(ECO)/synth.v
eco_synth_command      := yosys -c flow/synth.tcl
eco_synth_inputs       := flow/synth.tcl flow/lib/report.tcl
eco_synth_hashed        = $(ECO_RTL)
eco_synth_after        := $(eco_source_output)
eco_synth_sections     := Design Platform Synthesis Scan

eco_registers_output   := $(ECO)/eco_registers.txt
eco_registers_command  := yosys -c eco/registers.tcl
eco_registers_inputs   := eco/registers.tcl eco/config.tcl $(ECO_CONFIG) $(eco_synth_output)
eco_registers_hashed   := $(ECO_BASE)/synth.v
eco_registers_sections := Design Platform Synthesis Scan

eco_cone_output        := $(ECO)/eco_cone.tcl
eco_cone_command       := $(OPENROAD) eco/cone.tcl
eco_cone_inputs        := eco/cone.tcl $(ECO_LIBRARY) $(eco_synth_output) $(eco_registers_output)
eco_cone_hashed        :=
eco_cone_sections      := Design Platform Scan

eco_import_output      := $(ECO)/eco_import.odb
eco_import_command     := $(OPENROAD) eco/import.tcl
eco_import_inputs      := eco/import.tcl $(ECO_LIBRARY) $(eco_cone_output)
eco_import_hashed      := $(ECO_BASE)/final.odb $(ECO_BASE)/scan_chains.txt $(ECO_BASE)/scan_chains_order.txt
eco_import_sections    := Design Platform Scan

eco_place_output       := $(ECO)/eco_placed.odb
eco_place_command      := $(OPENROAD) eco/place.tcl
eco_place_inputs       := eco/place.tcl $(ECO_LIBRARY) $(eco_import_output) $(eco_cone_output)
eco_place_hashed       :=
eco_place_sections     := Design Platform Placement Routing ECO

eco_route_output       := $(ECO)/eco.odb
eco_route_command      := $(OPENROAD) eco/route.tcl
eco_route_inputs       := eco/route.tcl $(ECO_LIBRARY) $(eco_place_output)
eco_route_hashed       :=
eco_route_sections     := Design Platform Placement Routing

# The project's own finish, which reads eco.odb of its build folder. The
# GDS stands for the database, DEF, netlist and SPEF written beside it.
eco_finish_output      := $(ECO)/final.gds
eco_finish_command     := QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl
eco_finish_inputs      := flow/finish.tcl flow/lib/timing.tcl $(LIBRARY) $(SDC_INPUTS) $(eco_route_output)
eco_finish_hashed      :=
eco_finish_sections    := Design Platform Placement Finishing

# Setup and hold of every mode at both corners on the extracted wires
ECO_MODES ?= func shift capture

eco_timing_output      := $(ECO_REPORTS)/eco_timing.txt
eco_timing_command      = $(eco_timing)
eco_timing_inputs      := eco/timing.tcl flow/lib/timing.tcl $(ECO_LIBRARY) $(SDC_INPUTS) $(eco_finish_output)
eco_timing_hashed      :=
eco_timing_sections    := Design Platform Clock Repair

# Cells and nets that differ from the base, from the two DEF files. A base
# cell that moved stops the build.
eco_changes_output     := $(ECO_REPORTS)/eco_layout_changes.txt
eco_changes_command    := $(PYTHON) eco/layout_changes.py --base $(ECO_BASE)/final.def --eco $(ECO)/final.def \
                            --report $(ECO_REPORTS)/eco_layout_changes.txt
eco_changes_inputs     := eco/layout_changes.py $(eco_finish_output)
eco_changes_hashed     := $(ECO_BASE)/final.def
eco_changes_sections   := Design

# Patched copy of the design sources, once the base build is found whole
define eco_source
$(eco_name_check); \
for file in $(ECO_BASE_FILES); do \
  [ -f $$file ] || { echo "base build: $$file not found (ECO_BASE=$(ECO_BASE))"; exit 1; }; \
done && \
rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
cp -r $(addprefix $(ECO_SOURCES)/,$(ECO_SOURCE_DIRS) design.json) $(ECO_SOURCE)/ && \
for patch in $(ECO_PATCHES); do \
  echo "patch $$patch" && patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
done && \
if find $(ECO_SOURCE) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "rejected hunks"; exit 1; fi && \
{ echo "# Patched design sources of $(ECO_SOURCES), written by eco/eco.mk ($(ECO_PATCHES))"; \
  ( cd $(ECO_SOURCE) && find . -type f ! -name 'sources.sha256*' | sort | xargs sha256sum ); } \
  > $(ECO_SOURCE)/sources.sha256.tmp && \
mv $(ECO_SOURCE)/sources.sha256.tmp $(ECO_SOURCE)/sources.sha256
endef

define eco_timing
rm -f $(ECO_REPORTS)/eco_timing_*.txt && \
for mode in $(ECO_MODES); do \
  ECO_MODE=$$mode ECO_TIMING_ODB=$(ECO)/final.odb ECO_TIMING_SPEF=$(ECO)/final.spef \
    ECO_TIMING_RESULT=$(ECO_REPORTS)/eco_timing_$$mode.txt \
    $(OPENROAD) eco/timing.tcl > $(ECO_LOGS)/timing_$$mode.log 2>&1 \
    || { tail -n 20 $(ECO_LOGS)/timing_$$mode.log; exit 1; }; \
done && \
{ echo "# Worst slack per mode, corner and clock on the extracted ECO layout, written by eco/timing.tcl"; \
  head -n 1 $(ECO_REPORTS)/eco_timing_$(firstword $(ECO_MODES)).txt; \
  for mode in $(ECO_MODES); do tail -n +2 $(ECO_REPORTS)/eco_timing_$$mode.txt; done; } \
  > $(ECO_REPORTS)/eco_timing.txt.tmp && \
mv $(ECO_REPORTS)/eco_timing.txt.tmp $(ECO_REPORTS)/eco_timing.txt && \
cat $(ECO_REPORTS)/eco_timing.txt
endef

define eco_rules
$(ECO_STAMPS)/$(1).sha: $$(eco_$(1)_inputs) FORCE | $$(eco_$(1)_after)
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $$(eco_$(1)_inputs) $$(eco_$(1)_hashed) && \
	   $$(call config_sections,$$(eco_$(1)_sections)) | grep -q . && \
	   $$(call config_sections,$$(eco_$(1)_sections)) && \
	   echo '$$(ECO_ENV) $$(ECO_MODES) $$(TOOL_VERSIONS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(eco_$(1)_output): $(ECO_STAMPS)/$(1).sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "$(ECO_NAME) $(1): running, log in $(ECO_LOGS)/$(1).log"
	@start=$$$$(date +%s); \
	if ! ( export $(ECO_ENV); $$(eco_$(1)_command) ) > $(ECO_LOGS)/$(1).log 2>&1; then \
	  tail -n 20 $(ECO_LOGS)/$(1).log; echo "$(ECO_NAME) $(1): FAILED"; exit 1; \
	fi; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	touch $(ECO_REPORTS)/runtime.txt; sed -i "/^$(1) /d" $(ECO_REPORTS)/runtime.txt; \
	echo "$(1) $$$$seconds" >> $(ECO_REPORTS)/runtime.txt; \
	echo "$(ECO_NAME) $(1): done in $$$$seconds s"

.PHONY: eco-$(1)
eco-$(1): $$(eco_$(1)_output)
endef

$(foreach step,$(ECO_STEPS),$(eval $(call eco_rules,$(step))))

# The flow's own stage named eco, the repair on the routed database, keeps
# the target eco, so the whole ECO is eco-layout.
.PHONY: eco-layout
eco-layout: $(eco_finish_output) $(eco_timing_output) $(eco_changes_output)

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------
ECO_FINAL     := $(ECO)/final.odb
ECO_SPEF      := $(ECO)/final.spef
ECO_CHECK_ENV  = FLOW_BUILD=$(ECO) FLOW_RTL="$(ECO_RTL)" FLOW_SDC="$(SDC_FILES)"

.PHONY: eco-checks eco-clock-tree eco-check-constraints eco-check-pins eco-slvt-share eco-scan-sim \
        eco-scan-sim-wrong eco-reset-sim

# Every check runs even after one has failed, and the target then fails.
eco-checks: $(eco_finish_output)
	$(MAKE) --no-print-directory -k eco-clock-tree eco-check-constraints eco-check-pins eco-slvt-share \
	  eco-scan-sim eco-reset-sim

eco-clock-tree: $(eco_finish_output)
	@rm -f $(ECO_REPORTS)/clock_tree.txt; status=0; \
	for mode in $(CLOCK_MODES); do \
	  $(ECO_CHECK_ENV) CHECK_ODB=$(ECO_FINAL) CHECK_SPEF=$(ECO_SPEF) CHECK_MODE=$$mode CHECK_GATE=1 \
	    $(OPENROAD) scripts/clock_estimate.tcl > $(ECO_LOGS)/clock_tree_$$mode.log 2>&1 || status=1; \
	  sed -n '/^mode /,$$p' $(ECO_LOGS)/clock_tree_$$mode.log >> $(ECO_REPORTS)/clock_tree.txt; \
	done; \
	cat $(ECO_REPORTS)/clock_tree.txt; exit $$status

eco-check-constraints: $(eco_finish_output)
	$(ECO_CHECK_ENV) CHECK_ODB=$(ECO_FINAL) $(OPENROAD) scripts/check_constraints.tcl 2>&1 \
	  | tee $(ECO_REPORTS)/check_constraints.txt

eco-check-pins: $(eco_finish_output)
	$(ECO_CHECK_ENV) CHECK_ODB=$(ECO_FINAL) CHECK_REFERENCE=constraints/pins_release_1.1.txt \
	  $(OPENROAD) scripts/check_pins.tcl 2>&1 | tee $(ECO_REPORTS)/check_pins.txt

eco-slvt-share: $(eco_finish_output)
	$(ECO_CHECK_ENV) CHECK_ODB=$(ECO_FINAL) $(OPENROAD) scripts/slvt_share.tcl 2>&1 \
	  | tee $(ECO_REPORTS)/slvt_share.txt

# The shift simulation of the final netlist with the ECO's chain files
eco-scan-sim: $(eco_finish_output)
	SCAN_ODB=$(ECO_FINAL) SCAN_CHAINS=$(ECO)/scan_chains.txt SCAN_ORDER=$(ECO)/scan_chains_order.txt \
	  SCAN_BUILD=$(ECO)/checks/scan bash tests/scan/run.sh 2>&1 | tee $(ECO_REPORTS)/scan_sim.txt

# The same simulation with the wrong parity on the chain of the first new
# register (or on the first chain), where it must fail in the shift itself,
# which shows that it reads the chains it is given
eco-scan-sim-wrong: $(eco_finish_output)
	@mkdir -p $(ECO)/checks
	@chain=$$(awk 'FNR == NR { if ($$1 == "new") new[$$2] = 1; next } $$2 in new { print $$1; exit }' \
	  $(ECO)/eco_registers.txt $(ECO)/scan_chains_order.txt); \
	[ -n "$$chain" ] || chain=$$(awk '/^[0-9]/ { print $$1; exit }' $(ECO)/scan_chains.txt); \
	[ -n "$$chain" ] || { echo "eco-scan-sim-wrong: no chain in $(ECO)/scan_chains.txt"; exit 1; }; \
	awk -v chain=$$chain '$$1 == chain { $$6 = ($$6 == "true") ? "inverting" : "true"; \
	  printf "%-6d %-9s %-12s %-13s %7d %s\n", $$1, $$2, $$3, $$4, $$5, $$6; next } { print }' \
	  $(ECO)/scan_chains.txt > $(ECO)/checks/scan_chains_wrong_parity.txt; \
	if SCAN_ODB=$(ECO_FINAL) SCAN_CHAINS=$(ECO)/checks/scan_chains_wrong_parity.txt \
	    SCAN_ORDER=$(ECO)/scan_chains_order.txt SCAN_BUILD=$(ECO)/checks/scan_wrong \
	    bash tests/scan/run.sh > $(ECO_LOGS)/scan_sim_wrong_parity.log 2>&1; then \
	  echo "eco-scan-sim-wrong: the run with a wrong parity of chain $$chain passed"; exit 1; \
	fi; \
	grep '^FAIL  ' $(ECO_LOGS)/scan_sim_wrong_parity.log \
	  || { tail -n 5 $(ECO_LOGS)/scan_sim_wrong_parity.log; \
	       echo "eco-scan-sim-wrong: the run did not fail in the shift"; exit 1; }; \
	echo "eco-scan-sim-wrong: a wrong parity of chain $$chain fails as it must"

# The reset simulation reads the RTL, not the netlist, and runs here on
# the patched RTL.
eco-reset-sim: $(eco_source_output)
	RESET_BUILD=$(ECO)/checks/reset bash tests/reset/run.sh $(ECO_RTL) 2>&1 \
	  | tee $(ECO_REPORTS)/reset_sim.txt

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
ECO_SIGNOFF_CONFIG := signoff/sfrm-$(ECO_NAME).toml
ECO_SIGNOFF        := signoff run $(ECO_SIGNOFF_CONFIG)

.PHONY: eco-bench eco-signoff

# The configuration reads the patched sources through a design file of
# their own, whose paths lead into the copy.
$(ECO)/design.json: $(eco_source_output)
	$(PYTHON) -c 'import json, sys; design = json.load(open("$(ECO_SOURCE)/design.json")); copy = "$(ECO_SOURCE)/"; \
	  design["files"] = [copy + name for name in design["files"]]; \
	  design["bench"]["files"] = [copy + name for name in design["bench"]["files"]]; \
	  design["model"] = copy + design["model"]; json.dump(design, sys.stdout, indent=2)' > $@

# Testbench of the patched RTL
eco-bench: $(ECO)/design.json $(ECO_SIGNOFF_CONFIG)
	$(ECO_SIGNOFF) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/$(ECO_NAME)-function

# The whole sign-off of the ECO's layout with its figures recorded, then the
# project's own checks on it. Both run to the end, and the target fails if
# either failed.
eco-signoff: $(ECO_SIGNOFF_CONFIG) eco-layout $(ECO)/design.json
	@status=0; \
	$(ECO_SIGNOFF) -j $(SIGNOFF_FULL_JOBS) --record 2>&1 | tee $(ECO_LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

.PHONY: clean-eco
clean-eco:
	@$(eco_name_check)
	rm -rf $(ECO)

# Pictures of the added cells, highlighted on the whole die and around them
.PHONY: eco-image
eco-image: $(eco_finish_output)
	export $(ECO_ENV); QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash eco/image.tcl \
	  < /dev/null > $(ECO_LOGS)/image.log 2>&1 || { tail -n 5 $(ECO_LOGS)/image.log; exit 1; }
	@grep '^image:' $(ECO_LOGS)/image.log
