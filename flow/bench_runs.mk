# Sign-off's bench takes twelve runs at most, so release 1.4.1's top and both
# levels of releases 1.5 and 1.6 list write_dropped in place of stalls with seed 2. That
# run is made here on each configuration's own files, with the plusargs that
# sign-off would give it, in the simulator.
BENCH_RUNS_DIR := build/bench_runs
BENCH_RUNS_DESIGNS := tree_scorer_write_dropped score_cluster_power tree_scorer_power score_cluster_large tree_scorer_large
BENCH_RUNS_PLUSARGS := +test=stalls +seed=2
BENCH_RUNS_TOP := tree_scorer_tb
BENCH_RUNS_MODELS := $(addprefix rtl/models/,fakeram7_2048x39.sv fakeregfile_128x64.sv fakeregfile_64x64.sv \
	ICGx1_ASAP7_75t_R.sv)

# the first clock's period, the design's files and then its bench's, each
# replaced by a file of the same name among those given
bench_files = python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
	swap = {os.path.basename(name): name for name in sys.argv[2:]}; \
	print("+period_ns=%g" % design["clocks"][0]["period_ns"]); \
	print("\n".join(swap.get(os.path.basename(name), name) for name in design["files"] + design["bench"]["files"]))' \
	$(1) $(2)

# $(call bench_run,label,design,files that replace those of their names)
# The run passes when the simulator ends cleanly and the log's last line is
# the bench's pass line, as in sign-off.
bench_run = run=$(BENCH_RUNS_DIR)/$(1); mkdir -p $$run && rm -f $$run/files.f $$run/sim.log \
	&& { for word in $(BENCH_RUNS_PLUSARGS); do echo $$word; done; for model in $(BENCH_RUNS_MODELS); do echo $$model; done; \
		$(call bench_files,designs/$(2).json,$(3)); } > $$run/files.f \
	|| { echo "bench run $(1): cannot run, no file list from designs/$(2).json"; exit 1; }; \
	for file in $$(grep -v '^+' $$run/files.f); do \
		[ -f $$file ] || { echo "bench run $(1): cannot run, no file $$file"; exit 1; }; \
	done; \
	start=$$(date +%s%N); \
	$(call sim_rtl_run,$$run/files.f,$(BENCH_RUNS_TOP),$$run/sim.log); status=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$run/sim.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$run/sim.log; then \
		grep 'scores checked' $$run/sim.log; \
		echo "bench run $(1): $(BENCH_RUNS_PLUSARGS) passed in $$((tenths / 10)).$$((tenths % 10)) s"; \
	else \
		grep '^ERROR\|BENCH' $$run/sim.log | head -n 20; \
		echo "bench run $(1): $(BENCH_RUNS_PLUSARGS) failed, simulator status $$status, see $$run/sim.log"; exit 1; \
	fi

.PHONY: bench-runs bench-runs-bad

# every design is run and reported before the target fails
bench-runs: write-dropped-sources power-sources large-sources
	@status=0; \
	$(foreach design,$(BENCH_RUNS_DESIGNS),( $(call bench_run,$(design),$(design)) ) || status=1;) \
	exit $$status

# release 1.5's top with a counter that wraps instead of saturating must fail
# by the bench's own counter check
BENCH_BAD_COUNTER := tests/cases/bench_bad/event_counter.sv

bench-runs-bad: power-sources
	@mkdir -p $(BENCH_RUNS_DIR); log=$(BENCH_RUNS_DIR)/bad_counter.log; \
	if ( $(call bench_run,bad_counter,tree_scorer_power,$(BENCH_BAD_COUNTER)) ) > $$log 2>&1; then \
		cat $$log; echo "bench run bad_counter: passed a bad case"; exit 1; \
	elif grep -q 'cannot run' $$log || ! grep -q '$(BENCH_BAD_COUNTER)' $(BENCH_RUNS_DIR)/bad_counter/files.f \
		|| ! grep -q '^ERROR cycle [0-9]*: .*_COUNT' $$log; then \
		cat $$log; echo "bench run bad_counter: did not fail by the expected miss"; exit 1; \
	else \
		head -n 3 $$log; echo "bench run bad_counter: failed, as expected"; \
	fi
