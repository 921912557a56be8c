# Checks of scan, layout figures and flat timing

.PHONY: scan-shift scan-shift-bad measure flat-timing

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

# Flat timing of the top with every partition copy, one session a corner and mode
FLAT_CORNERS ?= SS FF
flat-timing: ## time the top and its partitions flat at SS and FF in every mode, logs in build/mrg_top
	@mkdir -p build/mrg_top
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(MODES); do \
	    log=build/mrg_top/flat_timing_$${corner}_$$mode.log; \
	    echo "flat-timing: $$corner $$mode, log in $$log"; \
	    CORNER=$$corner MODE=$$mode $(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^FLAT: (mrg_|ESTIMATED|all paths|top to partition |partition to top |PASS|FAIL)' $$log; \
	  done; \
	done; \
	exit $$failed

# Hold at the SRAM inputs of LEVEL's final layout, and the hold buffers that drive them
sram-hold: ## report the worst hold slack at the SRAM input pins of LEVEL's final layout
	@test -f $(BUILD)/final.odb || { echo "sram-hold: $(BUILD)/final.odb is missing"; exit 1; }
	@$(PNR_RUN) scripts/sram_hold.tcl > $(BUILD)/sram_hold.log 2>&1; \
	status=$$?; \
	grep -E '^(SRAM_HOLD|ERROR)' $(BUILD)/sram_hold.log; \
	exit $$status
