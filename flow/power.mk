# release 1.5: release 1.4.1's function laid out again at both levels for
# lower power, with the memory clocks gated by access (make power-TARGET makes
# TARGET with VARIANT=power)
POWER_MAKE = $(MAKE) --no-print-directory VARIANT=power

power-%:
	$(POWER_MAKE) $*

# a copy of the release's sources with every patch, in order
POWER_DIR := build/power
POWER_SRC := $(POWER_DIR)/src
POWER_PATCHES := eco/score_counters/rtl.patch eco/score_counters/tb.patch eco/write_dropped/rtl.patch \
	eco/write_dropped/tb.patch eco/power/rtl.patch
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
endif
