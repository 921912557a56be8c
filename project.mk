# Chiffchaff-MRG targets

# The partition is built and signed off first, because the top takes its views and its verdict.
LEVEL ?= mrg_partition
ORDERED_LEVELS := mrg_partition mrg_top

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
	    grep -E '^FLAT: (mrg_|ESTIMATED|all paths|top to partition |partition to top |PASS|FAIL)' $$log; \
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
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
signoff: ## build both levels to GDS and run the whole sign-off and the project's own checks on each
	$(MAKE) handoff
	signoff run signoff/mrg_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/mrg_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) scan-shift LEVEL=mrg_partition
	$(MAKE) scan-shift LEVEL=mrg_top
	$(MAKE) measure LEVEL=mrg_partition
	$(MAKE) measure LEVEL=mrg_top
	$(MAKE) flat-timing
	$(MAKE) sram-hold LEVEL=mrg_partition
	$(MAKE) sram-hold LEVEL=mrg_top
	$(MAKE) stage-margins LEVEL=mrg_partition
	$(MAKE) correlate-slack LEVEL=mrg_partition
	$(MAKE) stage-margins LEVEL=mrg_top
	$(MAKE) correlate-slack LEVEL=mrg_top
