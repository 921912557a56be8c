# Chiffchaff-MRG build

LEVEL ?= mrg_partition
LEVELS := mrg_partition mrg_top
BUILD := build/$(LEVEL)
MODES := func shift

export LEVEL
export FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: FORCE help synth reference equiv timing early clean test trace-check script-tests handoff signoff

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

# Sources of each level
# Packages go first, because the sources are read as one unit.
order_sources = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
RTL_mrg_partition := $(call order_sources,$(wildcard rtl/mrg_partition*.sv) rtl/clock_gate.sv rtl/sram_1p_256x64.sv)
RTL_mrg_top := $(call order_sources,$(wildcard rtl/*.sv))
RTL := $(RTL_$(LEVEL))
LIBRARY_SETUP := flow/lib/libraries.tcl flow/lib/wire_rc.tcl

# Synthesis
SYNTH_INPUTS := $(RTL) tools/synth.tcl $(LIBRARY_SETUP) constraints/$(LEVEL).func.sdc \
	$(call values,FLOW_HOME SYNTH_VERSION)
SYNTH_RECIPE = @echo "synth: $(LEVEL), log in $(BUILD)/synth.log"; \
	OUT_DIR=$(BUILD) $(SYNTH_RUN) tools/synth.tcl $(RTL) > $(BUILD)/synth.log 2>&1 \
	|| { tail -n 30 $(BUILD)/synth.log; exit 1; }; \
	cat $(BUILD)/synth_summary.txt
$(eval $(call stage,$(BUILD)/synth.v,$(SYNTH_INPUTS),$(SYNTH_RECIPE)))

$(BUILD)/synth_stages: $(BUILD)/synth.v ;

synth: $(BUILD)/synth.v ## synthesize LEVEL at SS for the functional clock

# Equivalence reference
REFERENCE_INPUTS := $(RTL) tools/reference.tcl flow/lib/libraries.tcl $(call values,FLOW_HOME SYNTH_VERSION)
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

# Bench traces against the reference model, four-state
# Each run's trace is replayed through the Python model, and its control outputs must be known from
# six edges after reset.
TRACE_RUNS := workload:1 lanes:5 reset:8 registers:9 templates:4 reads:3 tags:11 fill_enable:12 sparse_tags:13 repeat_lanes:14
trace-check: ## run bench runs four-state and check their traces against the model
	@mkdir -p build/sim
	@python3 scripts/bench_files.py designs/mrg_top.json > build/sim/files.f
	@for run in $(TRACE_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; trace=build/sim/$$test.trace; \
	  echo "trace-check: $$test, seed $$seed"; \
	  $(SIM_RUN) -f build/sim/files.f --top mrg_tb +test=$$test +seed=$$seed +trace > $$trace 2> build/sim/$$test.log \
	    || { tail -n 5 $$trace build/sim/$$test.log; exit 1; }; \
	  tail -n 1 $$trace | grep -qx 'BENCH PASS' || { tail -n 5 $$trace; exit 1; }; \
	  python3 model/check_trace.py --progress 0 $$trace || exit 1; \
	  python3 scripts/check_reset_x.py $$trace || exit 1; \
	done

# Hand-off views of each level
# The partition's LEF and timing views come from its abstract, the top's from its own layout. Each level
# hands off its GDS, final netlist, extracted SPEF and the SDC of each mode.
HANDOFF := build/handoff
handoff: ## copy the GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into build/handoff
	@for level in $(LEVELS); do \
	  for file in final.gds final.v final.spef final.def; do \
	    test -f build/$$level/$$file || { echo "handoff: build/$$level/$$file is missing, run make finish LEVEL=$$level"; exit 1; }; \
	  done; \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final.gds build/$$level/final.v build/$$level/final.spef $(HANDOFF)/$$level/; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	  test -f build/$$level/abstract/$$level.lef \
	    || { echo "handoff: run make abstract LEVEL=$$level ABSTRACT_STAGE=final"; exit 1; }; \
	  cp build/$$level/abstract/$$level.lef build/$$level/abstract/$${level}_*.lib $(HANDOFF)/$$level/; \
	  echo "handoff: $$level"; \
	done
	@ls -l $(HANDOFF)/*

# Whole sign-off of both levels from the committed files
# The partition is built and signed off first, because the top takes its views and its verdict.
signoff: ## build both levels to GDS and run the whole sign-off and the project's own checks on each
	$(MAKE) finish LEVEL=mrg_partition
	$(MAKE) abstract LEVEL=mrg_partition ABSTRACT_STAGE=final
	signoff run signoff/mrg_partition.toml -j $(THREADS)
	$(MAKE) finish LEVEL=mrg_top
	$(MAKE) abstract LEVEL=mrg_top ABSTRACT_STAGE=final
	signoff run signoff/mrg_top.toml -j $(THREADS)
	$(MAKE) handoff
	$(MAKE) scan-shift LEVEL=mrg_partition
	$(MAKE) scan-shift LEVEL=mrg_top
	$(MAKE) measure LEVEL=mrg_partition
	$(MAKE) measure LEVEL=mrg_top
	$(MAKE) flat-timing
	$(MAKE) stage-margins LEVEL=mrg_partition
	$(MAKE) correlate-slack LEVEL=mrg_partition

# Project tests, as CI runs them
test: ## run the project's tests: sign-off function checks, traces, partition placement and early checks
	@bash scripts/run_tests.sh

# Own checks seen to fail on bad inputs
script-tests: ## show that the project's own checks fail on bad inputs
	@echo "script-tests: unknown cfg_in_ready after reset"
	@! python3 scripts/check_reset_x.py tests/cases/reset_x_unknown_ready.trace > /dev/null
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
