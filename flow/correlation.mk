# Wire parasitics fitted to extraction, and the estimates held against it

.PHONY: fit-rc correlate-slack stage-margins

# Fit M2 to M7 to the routed layout
# The layer values are fitted to the global routes that the routed estimate prices, and the placement
# values to the detailed routes. RC_RUN names the run in the written table. The flow is then rerun on
# the new values.
RC_BASIS := $(BUILD)/rc_basis
fit-rc: ## fit wire R and C of M2 to M7 to LEVEL's routed layout into flow/lib/wire_rc.tcl (RC_RUN names the run, RC_LAYERS limits the layers written)
	@test -n "$(RC_RUN)" || { echo "fit-rc: set RC_RUN to the run that the layout comes from"; exit 1; }
	@test -f $(BUILD)/route.odb || { echo "fit-rc: $(BUILD)/route.odb is missing"; exit 1; }
	@echo "fit-rc: measuring the global routes of $(LEVEL), log in $(BUILD)/rc_basis.log"
	@CORRELATION_STAGE=route CORRELATION_BASIS=$(RC_BASIS) $(PNR_RUN) scripts/correlate_slack.tcl \
	  > $(BUILD)/rc_basis.log 2>&1 || { tail -n 20 $(BUILD)/rc_basis.log; exit 1; }
	@python3 scripts/fit_rc.py --spef $(RC_BASIS)/extracted.spef --def $(BUILD)/route.def \
	  --route-basis $(RC_BASIS) --platform-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --run "$(RC_RUN)" \
	  $(if $(RC_LAYERS),--layers $(RC_LAYERS)) --out flow/lib/wire_rc.tcl

# Estimated against extracted slack at the 500 worst setup endpoints
CORRELATION_STAGE ?= route
correlate-slack: ## compare estimated and extracted setup slack on LEVEL's routed CORRELATION_STAGE (route)
	@test -f $(BUILD)/$(CORRELATION_STAGE).odb || { echo "correlate-slack: $(BUILD)/$(CORRELATION_STAGE).odb is missing"; exit 1; }
	@echo "correlate-slack: $(LEVEL) $(CORRELATION_STAGE), log in $(BUILD)/correlate_slack.log"
	@CORRELATION_STAGE=$(CORRELATION_STAGE) $(PNR_RUN) scripts/correlate_slack.tcl > $(BUILD)/correlate_slack.log 2>&1; \
	status=$$?; \
	grep -E '^(CORRELATION|ERROR)' $(BUILD)/correlate_slack.log; \
	exit $$status

# Setup slack of each stage against the extracted slack
stage-margins: ## hold each stage's setup slack of LEVEL within its margin of the extracted slack
	@python3 scripts/stage_margins.py --level $(LEVEL)
