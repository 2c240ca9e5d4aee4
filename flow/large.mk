# release 1.6.1: the large-model derivative, release 1.5.1's function with a
# store of eight macros in two banks for up to 128 trees, laid out again at
# both levels (make large-TARGET makes TARGET with VARIANT=large)
LARGE_MAKE = $(MAKE) --no-print-directory VARIANT=large

large-%:
	$(LARGE_MAKE) $*

# a copy of release 1.5.1's sources with the derivative's patches after them
LARGE_DIR := build/large
LARGE_SRC := $(LARGE_DIR)/src
LARGE_PATCHES = $(POWER_PATCHES) eco/large_model/rtl.patch $(wildcard eco/large_model/tb.patch)
LARGE_TOP_RTL = $(sort $(wildcard $(LARGE_SRC)/rtl/top/*.sv)) $(LARGE_SRC)/rtl/lib/store_memory.sv \
	$(LARGE_SRC)/rtl/lib/reset_sync.sv $(LARGE_SRC)/rtl/lib/clock_gate.sv
LARGE_CLUSTER_RTL = $(sort $(wildcard $(LARGE_SRC)/rtl/cluster/*.sv)) $(LARGE_SRC)/rtl/lib/node_bank.sv \
	$(LARGE_SRC)/rtl/lib/lane_memory.sv $(LARGE_SRC)/rtl/lib/clock_gate.sv

.PHONY: large-sources large-lint
large-sources:
	@mkdir -p $(LARGE_DIR)
	@sum=$$(cat $(ECO_RELEASE_SOURCES) $(LARGE_PATCHES) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(LARGE_DIR)/sources.stamp 2>/dev/null)" ] && ls $(LARGE_SRC)/rtl/top/model_store.sv >/dev/null 2>&1; then \
		echo "large sources: up to date"; \
	else \
		rm -rf $(LARGE_SRC) && mkdir -p $(LARGE_SRC) && cp -r rtl tb $(LARGE_SRC)/ \
		&& $(foreach patch,$(LARGE_PATCHES),patch -d $(LARGE_SRC) -p1 --no-backup-if-mismatch -s < $(patch) &&) true \
		&& echo $$sum > $(LARGE_DIR)/sources.stamp && echo "large sources: done"; \
	fi

large-lint: large-sources
	$(call lint_run,$(TOP),$(sort $(LARGE_TOP_RTL) $(LARGE_CLUSTER_RTL)),$(sort $(wildcard $(LARGE_SRC)/rtl/models/*.sv)))

# both levels synthesize the patched copy with release 1.5's cell flavours
ifeq ($(VARIANT),large)
export CELL_FLAVOURS := RVT LVT SLVT
CELL_FLAVOUR_LETTERS := R L SL
CLUSTER_RTL = $(LARGE_CLUSTER_RTL)
TOP_RTL = $(LARGE_TOP_RTL)
cluster-synth: large-sources
top-synth: large-sources

# the reset simulations also hold every memory clock pin known after reset
RESET_CHECKS := tests/reset/gated_clock_check.sv
endif

# The placed top with one store turned from R0 to MY must fail the floorplan
# check by its stores (make large-floorplan-check-turned-store).
TURNED_STORE := u_model_store.g_memory\\[1\\].g_bank\\[1\\].u_memory.u_ram
.PHONY: floorplan-check-turned-store
floorplan-check-turned-store: top-place
	@mkdir -p $(CHECK_DIR)
	@awk -v name='$(TURNED_STORE)' 'index($$0, "- " name " ") && / N ;$$/ { sub(/ N ;$$/, " FN ;"); turned++ } { print } \
		END { exit turned != 1 }' $(TOP_DIR)/place.def > $(CHECK_DIR)/store_turned.def \
		|| { echo "floorplan check: cannot run, no store $(TURNED_STORE) in R0 in $(TOP_DIR)/place.def"; exit 1; }
	@$(call expect_failure,python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) $(CLUSTER_LEF) \
		--top-def $(CHECK_DIR)/store_turned.def --cluster-def $(CLUSTER_DIR)/detail.def \
		--cluster-report $(CLUSTER_DIR)/floorplan.rpt $(FLOORPLAN_SETTINGS),$(CHECK_DIR)/floorplan_turned.log, \
		floorplan check,^FAIL top store SRAMs)

# The derivative's bump feed points for its sign-off configuration, from its
# routed top, on the release's grid over the wider die.
LARGE_BUMPS := signoff/tree_scorer_large_bumps.toml
.PHONY: large-bumps
large-bumps:
	$(LARGE_MAKE) top-final
	{ echo "# written by make large-bumps (flow/top/bumps.py) from the routed large-model top"; echo "[power]"; \
		python3 flow/top/bumps.py build/$(TOP)_large/final.def --block-lef build/$(CLUSTER)_large/views/$(CLUSTER).lef; } > $(LARGE_BUMPS)

# The derivative's per-port flat timing with the unchanged cluster set, kept
# beside release 1.0's table after the revision, and the worst port of each
# group and context in both, after make large-checks.
.PHONY: large-flat-record
large-flat-record:
	test -s build/checks_large/final/flat_ports.csv
	cp build/checks_large/final/flat_ports.csv runs/large_flat_ports.csv
	python3 flow/budget/compare.py --before runs/flat_timing_ports_after.csv --after runs/large_flat_ports.csv \
		--labels 1.0 1.6

# power by group, unit, memory pin and register bank from both levels'
# sign-off runs, as release 1.5's tables
.PHONY: large-power-tables
large-power-tables:
	@mkdir -p $(LARGE_DIR)
	python3 flow/check/power_table.py --run build/signoff/$(CLUSTER)_large --level cluster \
		--limits signoff/$(CLUSTER)_large.limits.toml > $(LARGE_DIR)/cluster_tables.rst
	python3 flow/check/power_table.py --run build/signoff/$(TOP)_large --level top \
		--limits signoff/$(TOP)_large.limits.toml --cluster build/signoff/$(CLUSTER)_large > $(LARGE_DIR)/top_tables.rst
