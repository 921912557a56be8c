# Physical stages

.PHONY: floorplan place cts grt route finish abstract image routed-image congestion-image clock-report check-floorplan

PNR_LIBRARY := flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/tech.tcl $(LIBRARY_SETUP) $(PNR_HOOKS)
# A level that holds hardened blocks is remade when their views change.
BLOCK_VIEWS := $(shell tclsh scripts/level_views.tcl $(LEVEL))
PNR_COMMON := $(PNR_LIBRARY) flow/$(LEVEL)/setup.tcl constraints/$(LEVEL).func.sdc $(BLOCK_VIEWS) \
	$(call values,FLOW_HOME PNR_VERSION)

# Run one stage script in batch, with its log beside the database
pnr_stage = @echo "$(1): $(LEVEL), log in $(BUILD)/$(1).log"; \
	start=$$(date +%s); \
	$(PNR_RUN) flow/stages/$(1).tcl > $(BUILD)/$(1).log 2>&1 \
	  || { grep -aE '^ERROR' $(BUILD)/$(1).log; tail -n 20 $(BUILD)/$(1).log; exit 1; }; \
	grep -aE '^(TIMING|UTILIZATION|WARNING: setup|== (scan enable|stitched))' $(BUILD)/$(1).log; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"

# Floorplan, ports, taps, power grid and scan flops
FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/stages/floorplan.tcl flow/$(LEVEL)/floorplan.tcl $(PNR_COMMON)
FLOORPLAN_RECIPE = $(call pnr_stage,floorplan)
$(eval $(call stage,$(BUILD)/floorplan.odb,$(FLOORPLAN_INPUTS),$$(FLOORPLAN_RECIPE)))

floorplan: $(BUILD)/floorplan.odb ## floorplan LEVEL, place its ports, taps and grid, and swap in scan flops

# Placement with scan chains
PLACE_INPUTS := $(BUILD)/floorplan.odb flow/stages/place.tcl $(PNR_COMMON)
PLACE_RECIPE = $(call pnr_stage,place)
$(eval $(call stage,$(BUILD)/place.odb,$(PLACE_INPUTS),$$(PLACE_RECIPE)))

$(BUILD)/place.def $(BUILD)/place.v $(BUILD)/scan_chains.txt: $(BUILD)/place.odb ;

place: $(BUILD)/place.odb ## place LEVEL, stitch its scan chains and time it at SS

# Clock tree, routing and finishing
CTS_INPUTS := $(BUILD)/place.odb flow/stages/cts.tcl flow/$(LEVEL)/clock.tcl scripts/clock_report.tcl $(PNR_COMMON)
CTS_RECIPE = $(call pnr_stage,cts)
$(eval $(call stage,$(BUILD)/cts.odb,$(CTS_INPUTS),$$(CTS_RECIPE)))

cts: $(BUILD)/cts.odb ## build the clock tree of LEVEL

GRT_INPUTS := $(BUILD)/cts.odb flow/stages/global_route.tcl scripts/clock_report.tcl $(PNR_COMMON)
GRT_RECIPE = $(call pnr_stage,global_route)
$(eval $(call stage,$(BUILD)/grt.odb,$(GRT_INPUTS),$$(GRT_RECIPE)))

grt: $(BUILD)/grt.odb ## route LEVEL globally and repair timing on the routes

ROUTE_INPUTS := $(BUILD)/grt.odb flow/stages/route.tcl scripts/clock_report.tcl $(PNR_COMMON)
ROUTE_RECIPE = $(call pnr_stage,route)
$(eval $(call stage,$(BUILD)/route.odb,$(ROUTE_INPUTS),$$(ROUTE_RECIPE)))

route: $(BUILD)/route.odb ## route LEVEL in detail

FINISH_INPUTS := $(BUILD)/route.odb flow/stages/finish.tcl flow/$(LEVEL)/eco.tcl scripts/clock_report.tcl $(PNR_COMMON)
FINISH_RECIPE = $(call pnr_stage,finish)
$(eval $(call stage,$(BUILD)/final.odb,$(FINISH_INPUTS),$$(FINISH_RECIPE)))

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.merge: $(BUILD)/final.odb ;

# GDS from the final DEF and the cells' layouts
PYTHON_EXE ?= python3
GDS_INPUTS := $(BUILD)/final.def $(BUILD)/final.merge scripts/merge_gds.py $(call values,FLOW_HOME)
GDS_RECIPE = @echo "gds: $(LEVEL), log in $(BUILD)/gds.log"; \
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/final.def --top $(LEVEL) \
	  --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --inputs $(BUILD)/final.merge \
	  --out $(BUILD)/final.gds > $(BUILD)/gds.log 2>&1 || { tail -n 20 $(BUILD)/gds.log; exit 1; }; \
	tail -n 1 $(BUILD)/gds.log
$(eval $(call stage,$(BUILD)/final.gds,$(GDS_INPUTS),$$(GDS_RECIPE)))

finish: $(BUILD)/final.odb $(BUILD)/final.gds ## apply the ECO, fill, extract and time LEVEL, and write its GDS

# Insertion delay and skew of a saved stage
CLOCK_STAGE ?= cts
clock-report: $(BUILD)/$(CLOCK_STAGE).odb ## report insertion delay, skew and SRAM lead of CLOCK_STAGE (cts)
	@CLOCK_STAGE=$(CLOCK_STAGE) $(PNR_RUN) scripts/clock_report.tcl > $(BUILD)/clock_report.log 2>&1 \
	  || { tail -n 20 $(BUILD)/clock_report.log; exit 1; }
	@grep -E '^CLOCK' $(BUILD)/clock_report.log

# Abstract for the level above
# Each corner's timing view is written in a session of its own.
ABSTRACT_STAGE ?= place
ABSTRACT_CORNERS ?= SS TT FF
ABSTRACT := $(BUILD)/abstract/$(LEVEL).lef
ABSTRACT_INPUTS := $(BUILD)/$(ABSTRACT_STAGE).odb flow/stages/abstract.tcl $(PNR_COMMON) \
	$(call values,ABSTRACT_STAGE ABSTRACT_CORNERS)
ABSTRACT_RECIPE = @for corner in $(ABSTRACT_CORNERS); do \
	  echo "abstract: $(LEVEL) $$corner from $(ABSTRACT_STAGE), log in $(BUILD)/abstract_$$corner.log"; \
	  CORNER=$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PNR_RUN) flow/stages/abstract.tcl \
	    > $(BUILD)/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(BUILD)/abstract_$$corner.log; exit 1; }; \
	done; \
	ls $(BUILD)/abstract
$(eval $(call stage,$(ABSTRACT),$(ABSTRACT_INPUTS),$$(ABSTRACT_RECIPE)))

abstract: $(ABSTRACT) ## write the LEF and the SS, TT and FF timing views of LEVEL from ABSTRACT_STAGE (place)

# Picture of the placed layout
IMAGE := doc/images/$(LEVEL)_placed.png
$(IMAGE): $(BUILD)/place.def scripts/layout_image.tcl
	@echo "image: $(LEVEL) from $(BUILD)/place.def"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/place.def IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/image.log; exit 1; }
	@tail -n 1 $(BUILD)/image.log

image: $(IMAGE) ## draw the placed layout of LEVEL into doc/images

# Picture of the routed layout
ROUTED_IMAGE := doc/images/$(LEVEL).png
$(ROUTED_IMAGE): $(BUILD)/final.def scripts/layout_image.tcl
	@echo "image: $(LEVEL) from $(BUILD)/final.def"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/final.def IMAGE_FILE=$@ IMAGE_ROUTES=1 IMAGE_WIDTH=600 \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/routed_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/routed_image.log; exit 1; }
	@tail -n 1 $(BUILD)/routed_image.log

routed-image: $(ROUTED_IMAGE) ## draw the routed layout of LEVEL into doc/images

# Picture of the global routing's overflow over the placed cells
CONGESTION_IMAGE := doc/images/$(LEVEL)_congestion.png
$(CONGESTION_IMAGE): $(BUILD)/grt.def scripts/congestion_image.py
	@echo "image: $(LEVEL) congestion from $(BUILD)/grt.def"
	@python3 scripts/congestion_image.py --def $(BUILD)/grt.def --congestion $(BUILD)/reports/grt.congestion.rpt \
	  $(addprefix --lef ,$(shell tclsh scripts/level_views.tcl $(LEVEL) lef)) --out $@

congestion-image: $(CONGESTION_IMAGE) ## draw LEVEL's cells and global-route overflow after global routing into doc/images

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/place.def $(BUILD)/scan_chains.txt ## hold the placed LEVEL to the floorplan and scan targets
	@$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|floorplan check)' $(BUILD)/check_floorplan.log; \
	exit $$status

# Show the check failing on a placed layout with a turned SRAM and a moved port
check-floorplan-bad: $(BUILD)/place.def $(BUILD)/scan_chains.txt ## show check-floorplan failing on a damaged copy of the placed LEVEL
	@mkdir -p $(BUILD)/bad
	@python3 scripts/damage_def.py $(BUILD)/place.def $(BUILD)/bad/place.def
	@CHECK_DEF=$(BUILD)/bad/place.def $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/bad/check_floorplan.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|floorplan check)' $(BUILD)/bad/check_floorplan.log; \
	test $$status -ne 0
