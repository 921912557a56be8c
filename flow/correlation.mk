# Wire parasitics fitted to extraction, and the estimates held against it

.PHONY: fit-rc correlate-slack stage-margins

# Fit M2 to M7 to the last finished layout
# RC_RUN names the run in the written table. The flow is then rerun on the new values.
fit-rc: ## fit wire R and C of M2 to M7 to LEVEL's final SPEF and DEF into flow/lib/wire_rc.tcl (RC_RUN names the run)
	@test -n "$(RC_RUN)" || { echo "fit-rc: set RC_RUN to the run that the layout comes from"; exit 1; }
	@python3 scripts/fit_rc.py --spef $(BUILD)/final.spef --def $(BUILD)/final.def \
	  --platform-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --run "$(RC_RUN)" --out flow/lib/wire_rc.tcl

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
