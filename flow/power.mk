# release 1.5.1: release 1.4.1's function laid out again at both levels for
# lower power, with the memory clocks gated by access and the top's job end,
# tag count and status word mended (make power-TARGET makes TARGET with
# VARIANT=power)
POWER_MAKE = $(MAKE) --no-print-directory VARIANT=power

power-%:
	$(POWER_MAKE) $*

# a copy of the release's sources with every patch, in order
POWER_DIR := build/power
POWER_SRC := $(POWER_DIR)/src
POWER_PATCHES := eco/score_counters/rtl.patch eco/score_counters/tb.patch eco/write_dropped/rtl.patch \
	eco/write_dropped/tb.patch eco/power/rtl.patch eco/top_fixes/rtl.patch $(wildcard eco/top_fixes/tb.patch)
POWER_TOP_RTL = $(sort $(wildcard $(POWER_SRC)/rtl/top/*.sv)) $(POWER_SRC)/rtl/lib/store_memory.sv \
	$(POWER_SRC)/rtl/lib/reset_sync.sv $(POWER_SRC)/rtl/lib/clock_gate.sv
POWER_CLUSTER_RTL = $(sort $(wildcard $(POWER_SRC)/rtl/cluster/*.sv)) $(POWER_SRC)/rtl/lib/node_bank.sv \
	$(POWER_SRC)/rtl/lib/lane_memory.sv $(POWER_SRC)/rtl/lib/clock_gate.sv

.PHONY: power-sources power-lint
power-sources:
	@mkdir -p $(POWER_DIR)
	@sum=$$(cat $(ECO_RELEASE_SOURCES) $(POWER_PATCHES) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(POWER_DIR)/sources.stamp 2>/dev/null)" ] && ls $(POWER_SRC)/rtl/lib/lane_memory.sv >/dev/null 2>&1; then \
		echo "power sources: up to date"; \
	else \
		rm -rf $(POWER_SRC) && mkdir -p $(POWER_SRC) && cp -r rtl tb $(POWER_SRC)/ \
		&& $(foreach patch,$(POWER_PATCHES),patch -d $(POWER_SRC) -p1 --no-backup-if-mismatch -s < $(patch) &&) true \
		&& echo $$sum > $(POWER_DIR)/sources.stamp && echo "power sources: done"; \
	fi

power-lint: power-sources
	$(call lint_run,$(TOP),$(sort $(POWER_TOP_RTL) $(POWER_CLUSTER_RTL)),$(sort $(wildcard $(POWER_SRC)/rtl/models/*.sv)))

# Both levels synthesize the patched copy. SLVT is read as well, for setup
# repair and the clock trees, as in the speed grade.
ifeq ($(VARIANT),power)
export CELL_FLAVOURS := RVT LVT SLVT
CELL_FLAVOUR_LETTERS := R L SL
CLUSTER_RTL = $(POWER_CLUSTER_RTL)
TOP_RTL = $(POWER_TOP_RTL)
cluster-synth: power-sources
top-synth: power-sources

# the reset simulations also hold every memory clock pin known after reset
RESET_CHECKS := tests/reset/gated_clock_check.sv
endif

# A gate's enable without a reset must leave its memory clock unknown: the
# crossbar's gather flags lose theirs, and the lane memories' read clocks fail.
.PHONY: power-reset-sim-bad
power-reset-sim-bad:
	@mkdir -p build/sim_power
	@if $(POWER_MAKE) reset-sim-case-gated > build/sim_power/reset_gated_bad.log 2>&1; then \
		cat build/sim_power/reset_gated_bad.log; echo "reset bad_unreset_gather: passed a bad case"; exit 1; \
	elif grep -q 'cannot run' build/sim_power/reset_gated_bad.log \
		|| ! grep -q '^FAIL unknown .*u_lane.u_memory.u_macro.u_read_clock_known' build/sim_power/reset_gated_bad.log; then \
		cat build/sim_power/reset_gated_bad.log; echo "reset bad_unreset_gather: did not fail by the expected miss"; exit 1; \
	else \
		grep '^FAIL\|^edit' build/sim_power/reset_gated_bad.log | head -5; echo "reset bad_unreset_gather: failed, as expected"; \
	fi

.PHONY: reset-sim-case-gated
reset-sim-case-gated:
	$(call reset_sim,bad_unreset_gather,cluster,--sources $(RESET_CLUSTER_RTL) --models $(CLUSTER_MODELS) $(RESET_CHECKS) $(RESET_ICG) \
		--edit tests/cases/reset_bad/unreset_gather.txt,sim_rtl_run)

# Power of the kept design by group, unit, memory pin and register bank, from
# both levels' sign-off runs, and the layout tool's estimate of a stage
# database with the Liberty and activity of a sign-off run (ESTIMATE_RUN,
# ESTIMATE_DB, and ESTIMATE_SPEF for a routed one).
.PHONY: power-tables power-estimate
power-tables:
	@mkdir -p $(POWER_DIR)
	python3 flow/check/power_table.py --run build/signoff/$(CLUSTER)_power --level cluster \
		--limits signoff/$(CLUSTER)_power.limits.toml > $(POWER_DIR)/cluster_tables.rst
	python3 flow/check/power_table.py --run build/signoff/$(TOP)_power --level top \
		--limits signoff/$(TOP)_power.limits.toml --cluster build/signoff/$(CLUSTER)_power > $(POWER_DIR)/top_tables.rst

ESTIMATE_RUN ?= build/signoff/$(CLUSTER)_power
ESTIMATE_DB ?= build/$(CLUSTER)_power/cts.odb
power-estimate:
	@mkdir -p $(POWER_DIR)
	ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_SPEF=$(ESTIMATE_SPEF) ESTIMATE_ACTIVITY=$(ESTIMATE_RUN)/activity/activity.tcl \
		ESTIMATE_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(ESTIMATE_RUN)/power/power.tcl | tr -d '"')" \
		ESTIMATE_OUT=$(POWER_DIR)/estimate.txt taskset -c $(CHECK_CPUS) $(PNR) -no_splash -threads $(CHECK_THREADS) -exit \
		flow/check/power_estimate.tcl > $(POWER_DIR)/estimate.log 2>&1 && $(call log_check,$(POWER_DIR)/estimate.log)
	grep '^estimate_mw' $(POWER_DIR)/estimate.txt
