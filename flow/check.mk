# checks across both levels that sign-off does not make: flat timing, the
# clock tree over both levels, and the SLVT share, utilization and copies
CHECK_DIR := build/checks$(VARIANT_SUFFIX)
CHECK_THREADS := 3
CHECK_CPUS ?= 12-14
CHECK_SET ?= final
FLAT_CSV ?= $(FLAT_OUT)/flat_ports.csv

# views of each level: extracted from the final layouts, or estimated from the
# placed databases ahead of routing
CHECK_CLUSTER_DEF ?= $(CLUSTER_DIR)/final.def
CHECK_TOP_DEF ?= $(TOP_DIR)/final.def
CHECK_VIEWS = $(CHECK_DIR)/$(CHECK_SET)
CHECK_CLUSTER_NETLIST = $(CHECK_VIEWS)/$(CLUSTER).v
CHECK_TOP_NETLIST = $(CHECK_VIEWS)/$(TOP).v
CHECK_CLUSTER_SPEF = $(CHECK_VIEWS)/$(CLUSTER).spef
CHECK_TOP_SPEF = $(CHECK_VIEWS)/$(TOP).spef
CHECK_CLOCKS = $(if $(filter placed,$(CHECK_SET)),ideal,propagated)

# $(call check_session,script,log,environment)
check_session = { env $(3) THREADS=$(CHECK_THREADS) taskset -c $(CHECK_CPUS) $(PNR) -exit $(1) > $(2) 2>&1 \
	|| { grep -E '^(Error|\[ERROR)' $(2); echo "$(2): session failed"; false; }; } && $(call log_check,$(2))

# $(call flat_env,mode,corner)
flat_env = MODE=$(1) CORNER=$(2) CLOCKS=$(CHECK_CLOCKS) CLUSTER_NETLIST=$(CHECK_CLUSTER_NETLIST) \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) CLUSTER_SPEF=$(CHECK_CLUSTER_SPEF) TOP_SPEF=$(CHECK_TOP_SPEF) \
	EXTRA_SDC=$(EXTRA_SDC)

FLAT_OUT := $(CHECK_DIR)/$(CHECK_SET)
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
flat_sides = $(if $(filter SS,$(1)),setup hold,hold)

.PHONY: checks checks-views flat-timing clock-check layout-check checks-placed-views flat-timing-placed \
	checks-bad flat-timing-bad clock-check-bad layout-check-bad

checks: checks-views
	@status=0; for target in flat-timing clock-check layout-check; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@$(foreach mode,func shift,$(call check_session,flow/check/cluster_budget.tcl,$(FLAT_OUT)/cluster_$(mode).log, \
		MODE=$(mode) CLUSTER_NETLIST=$(CHECK_CLUSTER_NETLIST) OUTPUT=$(FLAT_OUT)/cluster_$(mode).sdc) &&) true
	@$(foreach session,$(FLAT_SESSIONS),$(call check_session,flow/check/flat_timing.tcl,$(FLAT_OUT)/flat_$(session).log, \
		$(call flat_env,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))) \
		PORT_REFERENCE=mean SIDES="$(call flat_sides,$(word 2,$(subst _, ,$(session))))" OUTPUT=$(FLAT_OUT)/flat_$(session).txt) &&) true
	python3 flow/check/flat_timing.py --sessions $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/flat_$(session).txt) \
		--cluster-sdc func=$(FLAT_OUT)/cluster_func.sdc shift=$(FLAT_OUT)/cluster_shift.sdc \
		--csv $(FLAT_CSV) > $(FLAT_OUT)/flat_timing.rpt; status=$$?; cat $(FLAT_OUT)/flat_timing.rpt; exit $$status

# the registers clocked apart for pin timing, as the top's sign-off
# configuration lists them
OFFSET_CONFIG ?= signoff/$(TOP)_common.toml
OFFSET_REGISTERS = $(shell python3 -c 'import tomllib; print(" ".join(name for entry in tomllib.load(open("$(OFFSET_CONFIG)", "rb"))["timing"]["offset"] for name in entry["name"]))')

# clock limits and output rows of the variant
CLOCK_BUDGET = $(firstword $(wildcard flow/check/clock_budget_$(VARIANT).toml) flow/check/clock_budget.toml)

clock-check:
	@mkdir -p $(FLAT_OUT)
	@test -n "$(OFFSET_REGISTERS)" || { echo "no offset registers in $(OFFSET_CONFIG)"; false; }
	@$(foreach corner,SS TT FF,$(call check_session,flow/check/clock_tree.tcl,$(FLAT_OUT)/clock_$(corner).log, \
		$(call flat_env,func,$(corner)) CLOCKS=propagated PORT_REFERENCE=mean OFFSET_REGISTERS="$(OFFSET_REGISTERS)" \
		OUTPUT=$(FLAT_OUT)/clock_$(corner).txt) &&) true
	python3 flow/check/clock_check.py --budget $(CLOCK_BUDGET) $(if $(CLOCK_PAIRS),--pairs $(CLOCK_PAIRS)) \
		$(foreach corner,SS TT FF,$(FLAT_OUT)/clock_$(corner).txt) \
		> $(FLAT_OUT)/clock_check.rpt; status=$$?; cat $(FLAT_OUT)/clock_check.rpt; exit $$status

LAYOUT_LEFS = $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,$(TOP_MACROS) $(CLUSTER_MACROS))) $(CLUSTER_LEF)

layout-check:
	@mkdir -p $(CHECK_DIR)
	python3 flow/check/layout_check.py --lef $(LAYOUT_LEFS) --cluster-def $(CHECK_CLUSTER_DEF) \
		--cluster-synth $(CLUSTER_DIR)/synth.v --top-def $(CHECK_TOP_DEF) $(FLOORPLAN_TARGETS) > $(CHECK_VIEWS)/layout_check.rpt; \
		status=$$?; cat $(CHECK_VIEWS)/layout_check.rpt; exit $$status

# netlists and extracted parasitics of the final layouts
checks-views:
	@mkdir -p $(CHECK_VIEWS)
	@$(call check_session,flow/check/routed_views.tcl,$(CHECK_VIEWS)/cluster_views.log, \
		DEF=$(CHECK_CLUSTER_DEF) MACROS="$(CLUSTER_MACROS)" CLUSTER_LEF= OUTPUT=$(CHECK_VIEWS)/$(CLUSTER))
	@$(call check_session,flow/check/routed_views.tcl,$(CHECK_VIEWS)/top_views.log, \
		DEF=$(CHECK_TOP_DEF) MACROS="$(TOP_MACROS)" CLUSTER_LEF=$(CLUSTER_LEF) OUTPUT=$(CHECK_VIEWS)/$(TOP))
	$(CHECK_VIEWS_EXTRACTION)

# netlists and estimated parasitics of the placed levels, for work ahead of
# routing; the databases are read as they stand and never rebuilt from here
checks-placed-views:
	@mkdir -p $(CHECK_DIR)/placed
	@$(call check_session,flow/check/placed_views.tcl,$(CHECK_DIR)/placed/cluster_views.log, \
		DATABASE=$(CLUSTER_DIR)/detail.odb MACROS="$(CLUSTER_MACROS)" CLUSTER_LIB= OUTPUT=$(CHECK_DIR)/placed/$(CLUSTER))
	@$(call check_session,flow/check/placed_views.tcl,$(CHECK_DIR)/placed/top_views.log, \
		DATABASE=$(TOP_DIR)/place.odb MACROS="$(TOP_MACROS)" CLUSTER_LIB=$(CLUSTER_LIB_SS) OUTPUT=$(CHECK_DIR)/placed/$(TOP))

flat-timing-placed: checks-placed-views
	$(MAKE) --no-print-directory flat-timing CHECK_SET=placed

# each check must fail on its bad case, and fail by the miss that the case holds
# $(call expect_failure,command,log,name,miss)
expect_failure = if $(1) > $(2) 2>&1; then \
		cat $(2); echo "$(3) passed a bad case"; exit 1; \
	elif grep -q 'cannot run' $(2) || ! grep -q '$(4)' $(2); then \
		cat $(2); echo "$(3) did not fail its bad case by the expected miss"; exit 1; \
	else \
		grep '^FAIL' $(2); echo "$(3) failed its bad case, as expected"; \
	fi

checks-bad: flat-timing-bad clock-check-bad layout-check-bad

flat-timing-bad: checks-placed-views
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,$(MAKE) --no-print-directory flat-timing CHECK_SET=placed FLAT_OUT=$(CHECK_DIR)/bad \
		EXTRA_SDC=tests/cases/flat_timing_bad/no_room.sdc,$(CHECK_DIR)/flat_timing_bad.log,flat timing,^FAIL flat setup func SS)
	@grep -q '^FAIL flat hold func SS' $(CHECK_DIR)/flat_timing_bad.log \
		&& grep -q '^FAIL shift u_cluster_ne ports hold SS' $(CHECK_DIR)/flat_timing_bad.log \
		|| { echo "flat timing did not fail its bad case by hold at SS"; exit 1; }

# a tree past its limits, a group's output past its row, a row whose two
# bounds overrun the due time, and a clock gate's pin past the slew limit
clock-check-bad:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,python3 flow/check/clock_check.py --budget flow/check/clock_budget.toml \
		tests/cases/clock_bad/clock_SS.txt,$(CHECK_DIR)/clock_bad.log,clock check,^FAIL SS setup skew)
	@$(call expect_failure,python3 flow/check/clock_check.py --budget flow/check/clock_budget_speed.toml \
		tests/cases/clock_budget_bad/clock_SS.txt,$(CHECK_DIR)/clock_row_bad.log,clock check,^FAIL SS score stream clock to pin)
	@$(call expect_failure,python3 flow/check/clock_check.py --budget tests/cases/clock_budget_bad/over_due.toml \
		tests/cases/clock_budget_bad/clock_SS.txt,$(CHECK_DIR)/clock_budget_bad.log,clock check,^FAIL budget score stream)
	@$(call expect_failure,python3 flow/check/clock_check.py --budget flow/check/clock_budget_power.toml \
		tests/cases/clock_slew_bad/clock_SS.txt,$(CHECK_DIR)/clock_slew_bad.log,clock check,^FAIL SS clock slew)

layout-check-bad:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,python3 flow/check/layout_check.py --lef $(LAYOUT_LEFS) tests/cases/layout_bad/score_cluster.lef \
		--cluster-def tests/cases/layout_bad/cluster.def --cluster-synth tests/cases/layout_bad/cluster_synth.v \
		--top-def tests/cases/layout_bad/top.def,$(CHECK_DIR)/layout_bad.log,layout check,^FAIL cluster SLVT share)

# leakage at SS of each level's own cells and memories, the cluster counted
# apart from the top; LEAKAGE_TOP picks another top, such as the ECO's
LEAKAGE_TOP ?= $(TOP_DIR)
.PHONY: leakage
leakage:
	@mkdir -p $(CHECK_DIR)
	@$(call check_session,flow/check/leakage.tcl,$(CHECK_DIR)/leakage_cluster.log, \
		MACROS="$(CLUSTER_MACROS)" BLOCK_LIB= NETLIST=$(CLUSTER_DIR)/final.v DESIGN=$(CLUSTER))
	@$(call check_session,flow/check/leakage.tcl,$(CHECK_DIR)/leakage_top.log, \
		MACROS="$(TOP_MACROS)" BLOCK_LIB=$(CLUSTER_LIB_SS) NETLIST=$(LEAKAGE_TOP)/final.v DESIGN=$(TOP))
	@grep -H '^leakage' $(CHECK_DIR)/leakage_cluster.log $(CHECK_DIR)/leakage_top.log
