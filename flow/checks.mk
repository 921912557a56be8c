# Checks of scan, layout figures and flat timing

.PHONY: scan-shift scan-shift-bad measure sram-hold check-flow-library

PYTHON_EXE ?= python3

# Scan shift through every chain of the latest netlist
# Each check takes what the flow has left in build/ and fails when that is missing, so it never
# starts a layout stage of its own.
SCAN_SHIFT = python3 scripts/scan_shift.py --level $(LEVEL) --run "$(SIM_RUN)" $(if $(NETLIST),--netlist $(NETLIST))

scan-shift: ## shift patterns through every scan chain of LEVEL's latest netlist (or NETLIST) in the simulator
	@$(SCAN_SHIFT)

# Show the check failing on a copy with the scan inputs of two flops swapped
scan-shift-bad: ## show scan-shift failing on a netlist copy with two scan inputs swapped
	@mkdir -p $(BUILD)/bad
	@$(SCAN_SHIFT) --swap-scan-inputs > $(BUILD)/bad/scan_shift.log 2>&1; \
	status=$$?; \
	cat $(BUILD)/bad/scan_shift.log; \
	test $$status -eq 1 && grep -q '^scan-shift: chain .*, FAIL$$' $(BUILD)/bad/scan_shift.log

# Outline, utilization, cells, partition row and pin edges
measure: ## measure LEVEL's latest layout against the specification's targets into build/LEVEL/measure.json
	@$(PYTHON_EXE) scripts/measure.py --level $(LEVEL) $(if $(LAYOUT_DEF),--def $(LAYOUT_DEF))

# Hold at the SRAM inputs of LEVEL's final layout, and the hold buffers that drive them
sram-hold: ## report the worst hold slack at the SRAM input pins of LEVEL's final layout
	@test -f $(BUILD)/final.odb || { echo "sram-hold: $(BUILD)/final.odb is missing"; exit 1; }
	@$(PNR_RUN) scripts/sram_hold.tcl > $(BUILD)/sram_hold.log 2>&1; \
	status=$$?; \
	grep -E '^(SRAM_HOLD|ERROR)' $(BUILD)/sram_hold.log; \
	exit $$status

# Flow library free of any level's names and values
check-flow-library: ## fail where the flow library, the tools' files or the Makefile name a level or hold its values
	@python3 scripts/check_flow_library.py

# Clock tree, repair cells and input hold of the final layout
# Progress goes to the terminal and the tool's own output to the log beside the tables.
.PHONY: clock-measure
clock-measure: ## tabulate the clock tree, insertion, repair cells and input hold of LEVEL's final layout into build/LEVEL/clock_measure.txt
	@mkdir -p $(BUILD)
	@$(PNR_RUN) scripts/clock_measure.tcl 2>&1 > $(BUILD)/clock_measure.log \
	  || { grep -aE '^(ERROR|Error)' $(BUILD)/clock_measure.log; exit 1; }
