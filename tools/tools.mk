# Tool commands

THREADS ?= 4

# Synthesis
SYNTH_RUN = gatesyn
SYNTH_VERSION = $(shell gatesyn --version)

# Placement and routing, one OpenROAD-style script in batch
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION = $(shell laypnr --version)
# Router commands that the stages source
PNR_HOOKS = tools/hooks.tcl

# Simulation
SIM_RUN = poppy sim

# Equivalence, one job file
EQUIV_RUN = eqcheck --config
EQUIV_VERSION = $(shell eqcheck --version)

# Tools that the build needs on PATH
check-tools: ## check that the synthesis, layout, simulation and equivalence tools are installed
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	  echo "check-tools: $$tool found"; \
	done
