# Chiffchaff-MRG targets

# The partition is built and signed off first, because the top takes its views and its verdict.
LEVEL ?= mrg_partition
ORDERED_LEVELS := mrg_partition mrg_top

# Bench traces against the reference model, four-state
# Each run's trace is replayed through the Python model, and its control outputs must be known from
# six edges after reset.
TRACE_RUNS := workload:1 lanes:5 reset:8 registers:9 templates:4 reads:3 tags:11 fill_enable:12 sparse_tags:13 repeat_lanes:14 unselected_reference:12 config_reset:12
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

# Clock gating of both levels, four-state
# The bench runs inside a wrapper that watches every gated clock of the top and of the four partitions, and
# fails when one pulses at an edge where its group has nothing to load and its level is not in reset.
GATING_RUNS := reset:8 templates:4 fill_enable:12
.PHONY: gating-check
gating-check: ## run bench runs inside the clock gating checks of every gated clock
	@mkdir -p build/sim
	@python3 scripts/bench_files.py designs/mrg_top.json > build/sim/gating.f
	@echo tb/mrg_gating_tb.sv >> build/sim/gating.f
	@for run in $(GATING_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=build/sim/gating_$$test.log; \
	  echo "gating-check: $$test, seed $$seed, log in $$log"; \
	  $(SIM_RUN) -f build/sim/gating.f --top mrg_gating_tb +test=$$test +seed=$$seed > $$log 2>&1 \
	    || { tail -n 5 $$log; exit 1; }; \
	  grep -x 'BENCH PASS' $$log > /dev/null || { grep -E '^(BENCH|CHECK|MISMATCH)' $$log | tail -n 5; exit 1; }; \
	  grep '^gating:' $$log; \
	  grep -x 'GATING PASS' $$log > /dev/null || { grep '^GATING' $$log | tail -n 10; exit 1; }; \
	done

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
	    grep -E '^FLAT: (mrg_|ESTIMATED|all paths|top to partition |partition to top |scan enable into partitions |PASS|FAIL)' $$log; \
	  done; \
	done; \
	exit $$failed

# Hand-off views of every level
# Each level is built to GDS, and its views are collected with a header that names the target.
HANDOFF := build/handoff
handoff: ## build every level and collect its GDS, LEF, Liberty, netlist, SPEF and SDC into build/handoff
	@for level in $(ORDERED_LEVELS); do \
	  $(MAKE) --no-print-directory finish LEVEL=$$level || exit 1; \
	  $(MAKE) --no-print-directory abstract LEVEL=$$level ABSTRACT_STAGE=final || exit 1; \
	done
	@python3 scripts/handoff.py --out $(HANDOFF) $(ORDERED_LEVELS)

# Committed abstracts
# Sign-off holds the committed LEF and Liberty of each level equal to the ones that make handoff builds.
update-handoff: handoff ## copy the LEF and Liberty of every level from build/handoff into handoff/
	@for level in $(ORDERED_LEVELS); do \
	  mkdir -p handoff/$$level; \
	  cp $(HANDOFF)/$$level/*.lef $(HANDOFF)/$$level/*.lib handoff/$$level/; \
	done
	@ls -l handoff/*

# Whole sign-off of both levels from the committed files
# Both levels are built and their views collected first, since sign-off holds the committed abstracts
# equal to the rebuilt ones, and the partition is signed off first, because the top takes its verdict.
# Every step runs even after one fails, so that a listed miss hides no later check. Each step's output
# goes to build/signoff_steps, and one line a step gives its result. The target fails when any step did.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_LOGS := build/signoff_steps
SIGNOFF_STEPS := \
  handoff:handoff \
  signoff_mrg_partition:signoff-level@mrg_partition \
  signoff_mrg_top:signoff-level@mrg_top \
  scan_shift_mrg_partition:scan-shift@mrg_partition \
  scan_shift_mrg_top:scan-shift@mrg_top \
  measure_mrg_partition:measure@mrg_partition \
  measure_mrg_top:measure@mrg_top \
  flat_timing:flat-timing \
  sram_hold_mrg_partition:sram-hold@mrg_partition \
  sram_hold_mrg_top:sram-hold@mrg_top \
  stage_margins_mrg_partition:stage-margins@mrg_partition \
  correlate_slack_mrg_partition:correlate-slack@mrg_partition \
  stage_margins_mrg_top:stage-margins@mrg_top \
  correlate_slack_mrg_top:correlate-slack@mrg_top
signoff: ## build both levels to GDS and run the whole sign-off and the project's own checks, every step
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  name=$${step%%:*}; goal=$${step#*:}; target=$${goal%%@*}; level=; \
	  case $$goal in *@*) level="LEVEL=$${goal#*@}";; esac; \
	  log=$(SIGNOFF_LOGS)/$$name.log; start=$$(date +%s); \
	  echo "signoff: $$name running, log in $$log"; \
	  if $(MAKE) --no-print-directory $$target $$level > $$log 2>&1; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "signoff: $$name $$result in $$(( $$(date +%s) - start )) s, last line: $$(tail -n 1 $$log)"; \
	done; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# Sign-off of one level
signoff-level: ## run the sign-off command on LEVEL with SIGNOFF_JOBS and SIGNOFF_FLAGS
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
