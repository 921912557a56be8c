# Chiffchaff-MRG build

# A level is a folder under flow with its own setup, floorplan, clock and ECO files.
LEVELS := $(patsubst flow/%/setup.tcl,%,$(wildcard flow/*/setup.tcl))
include project.mk
BUILD := build/$(LEVEL)
MODES := func shift

export LEVEL
export FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: FORCE help synth reference equiv timing early clean test trace-check script-tests handoff update-handoff signoff signoff-level flat-timing

FORCE:

include tools/tools.mk
export THREADS

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

# Stages by content
# $(eval $(call stage,OUTPUT,INPUTS,RECIPE)) remakes OUTPUT with RECIPE only when the sha256 of its
# INPUTS differs from the last time. An input is a file, a folder or a NAME=VALUE word, which
# $(call values,NAMES) gives for make variables. Inputs are made first but their dates do not count.
# Pass a recipe that holds a comma through a variable.
STAGE_STAMP := python3 scripts/stage_stamp.py
empty :=
space := $(empty) $(empty)
values = $(foreach name,$(1),$(name)=$(subst $(space),+,$(strip $($(name)))))
files_of = $(foreach word,$(1),$(if $(findstring =,$(word)),,$(word)))

define stage
$(1).digest: FORCE | $(call files_of,$(2))
	@mkdir -p $$(@D)
	@$(STAGE_STAMP) digest $$@ $(2)

$(1): $(1).digest | $(call files_of,$(2))
	$(3)
endef

# Sources of the level, as its design description lists them
# Packages go first, because the sources are read as one unit.
order_sources = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
RTL := $(call order_sources,$(shell python3 scripts/bench_files.py --rtl designs/$(LEVEL).json))
ifeq ($(strip $(RTL)),)
$(error no sources for $(LEVEL) in designs/$(LEVEL).json)
endif
LIBRARY_SETUP := flow/lib/libraries.tcl flow/lib/wire_rc.tcl
LEVEL_SETUP := flow/$(LEVEL)/setup.tcl

# Synthesis
SYNTH_INPUTS := $(RTL) tools/synth.tcl $(LIBRARY_SETUP) $(LEVEL_SETUP) constraints/$(LEVEL).func.sdc \
	$(call values,FLOW_HOME SYNTH_VERSION)
SYNTH_RECIPE = @echo "synth: $(LEVEL), log in $(BUILD)/synth.log"; \
	OUT_DIR=$(BUILD) $(SYNTH_RUN) tools/synth.tcl $(RTL) > $(BUILD)/synth.log 2>&1 \
	|| { tail -n 30 $(BUILD)/synth.log; exit 1; }; \
	cat $(BUILD)/synth_summary.txt
$(eval $(call stage,$(BUILD)/synth.v,$(SYNTH_INPUTS),$(SYNTH_RECIPE)))

$(BUILD)/synth_stages: $(BUILD)/synth.v ;

synth: $(BUILD)/synth.v ## synthesize LEVEL at SS for the functional clock

# Equivalence reference
REFERENCE_INPUTS := $(RTL) tools/reference.tcl flow/lib/libraries.tcl $(LEVEL_SETUP) $(call values,FLOW_HOME SYNTH_VERSION)
REFERENCE_RECIPE = @echo "reference: $(LEVEL), log in $(BUILD)/reference.log"; \
	OUT_DIR=$(BUILD) $(SYNTH_RUN) tools/reference.tcl $(RTL) > $(BUILD)/reference.log 2>&1 \
	|| { tail -n 30 $(BUILD)/reference.log; exit 1; }
$(eval $(call stage,$(BUILD)/reference.v,$(REFERENCE_INPUTS),$(REFERENCE_RECIPE)))

reference: $(BUILD)/reference.v ## write the RTL reference of LEVEL for equivalence

# Equivalence of each netlist with the RTL
# The placed netlist comes from the physical flow, where that is present.
EQUIV_NETLISTS ?= synth.v $(if $(wildcard flow/stages.mk),place.v)
equiv_inputs = $(BUILD)/reference.v $(BUILD)/$(1) $(BUILD)/synth_stages tools/equiv.py $(call values,EQUIV_VERSION)
equiv_recipe = python3 tools/equiv.py --level $(LEVEL) --netlist $(BUILD)/$(1) --run "$(EQUIV_RUN)" --pass $$@
$(foreach netlist,$(EQUIV_NETLISTS),$(eval $(call stage,$(BUILD)/equiv_$(basename $(netlist)).pass,$(call equiv_inputs,$(netlist)),$(call equiv_recipe,$(netlist)))))

equiv: $(foreach netlist,$(EQUIV_NETLISTS),$(BUILD)/equiv_$(basename $(netlist)).pass) ## prove synth.v, then place.v, equal to the RTL with scan held off

# Timing of the synthesized netlist
timing: $(BUILD)/synth.v ## time synth.v at SS in every mode, reports in build/LEVEL
	@for mode in $(MODES); do \
	  echo "timing: $(LEVEL) $$mode, log in $(BUILD)/synth_timing_$$mode.log"; \
	  MODE=$$mode $(PNR_RUN) scripts/synth_timing.tcl > $(BUILD)/synth_timing_$$mode.log 2>&1 \
	    || { tail -n 30 $(BUILD)/synth_timing_$$mode.log; exit 1; }; \
	  grep -E '^(wns|tns|worst slack)' $(BUILD)/synth_timing_$$mode.log; \
	done

# Early sign-off of the constraints
EARLY_DESIGN ?= $(BUILD)/synth.v
early: $(EARLY_DESIGN) ## run sign-off's early checks on LEVEL (EARLY_DESIGN, default synth.v)
	@test -f signoff/$(LEVEL).toml || { echo "early: signoff/$(LEVEL).toml is missing"; exit 1; }
	signoff run signoff/$(LEVEL).toml --early $(EARLY_DESIGN)

# Project tests, as CI runs them
test: ## run the project's tests: sign-off function checks, traces, partition placement and early checks
	@bash scripts/run_tests.sh

# Own checks seen to fail on bad inputs
script-tests: ## show that the project's own checks fail on bad inputs
	@echo "script-tests: unknown cfg_in_ready after reset"
	@! python3 scripts/check_reset_x.py tests/cases/reset_x_unknown_ready.trace > /dev/null
	@echo "script-tests: flow library with a level's name planted"
	@rm -rf build/flow_library_bad && mkdir -p build/flow_library_bad
	@cp -r Makefile flow tools build/flow_library_bad/
	@patch -s -p1 -d build/flow_library_bad < tests/faults/flow_library_level_name.patch
	@! python3 scripts/check_flow_library.py --root build/flow_library_bad > build/flow_library_bad/check.log
	@grep -q "FAIL, flow/lib/tech.tcl:.* (level name)" build/flow_library_bad/check.log
	@echo "script-tests: reference model self-test, corrupted traces included"
	@python3 -m unittest discover -s model

clean: ## remove the build of LEVEL
	rm -rf $(BUILD)

# Physical stages
-include flow/stages.mk
-include flow/checks.mk
-include flow/correlation.mk

help: ## list the targets
	@echo "make TARGET [LEVEL=$(subst $(space),|,$(LEVELS))] [THREADS=n]"
	@grep -h -E '^[a-z][a-z_-]*:.*## ' $(MAKEFILE_LIST) \
	  | sed -E 's/^([a-z][a-z_-]*):.*## /\1\t/' | expand -t 16
