include tools/top_tools.mk

TOP := tree_scorer
TOP_DIR := build/$(TOP)
TOP_THREADS := 4
TOP_CPUS ?= 8-11
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv)) rtl/lib/store_memory.sv rtl/lib/reset_sync.sv rtl/lib/clock_gate.sv
TOP_MACROS := fakeram7_2048x39
TOP_SDC := constraints/$(TOP)/func.sdc constraints/$(TOP)/shift.sdc
TOP_TCL = $(COMMON_TCL) flow/top/load.tcl flow/top/settings.tcl

# the hardened cluster as the top sees it
CLUSTER_LEF ?= $(CLUSTER_DIR)/views/$(CLUSTER).lef
CLUSTER_LIB_SS ?= $(CLUSTER_DIR)/views/$(CLUSTER)_SS.lib
TOP_CLUSTER_VIEWS = $(CLUSTER_LEF) $(CLUSTER_LIB_SS)

# $(call top_stage,name,inputs,outputs,command), rerun when the inputs' content changes
define top_stage
	@mkdir -p $(TOP_DIR)
	@sum=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(TOP_DIR)/$(1).stamp 2>/dev/null)" ] && ls $(3) >/dev/null 2>&1; then \
		echo "top $(1): up to date"; \
	else \
		rm -f $(TOP_DIR)/$(1).stamp; echo "top $(1): running"; \
		$(4) || { echo "top $(1): failed, see $(TOP_DIR)/$(1).log"; exit 1; }; \
		echo $$sum > $(TOP_DIR)/$(1).stamp; echo "top $(1): done"; \
	fi
endef

top_env = BUILD_DIR=$(TOP_DIR) DESIGN=$(TOP) MACROS="$(TOP_MACROS)" CLUSTER_LEF=$(CLUSTER_LEF) CLUSTER_LIB_SS=$(CLUSTER_LIB_SS)
top_layout = $(call top_pnr_run,flow/top/$(1).tcl,$(TOP_DIR)/$(1).log,$(top_env) $(2))

.PHONY: top top-synth top-floorplan top-scan top-place top-timing top-picture floorplan-check floorplan-check-bad

top: top-timing

# the cluster's views give the black box its pins and timing
top-synth: cluster-abstract
	$(call top_stage,synth,$(TOP_RTL) $(TOP_SDC) tools/top_synth.tcl flow/common/platform.tcl $(TOP_CLUSTER_VIEWS), \
		$(TOP_DIR)/synth.v, \
		rm -f $(TOP_DIR)/synth.record && $(call top_synth_run,$(TOP_DIR),$(TOP_RTL),constraints/$(TOP)/func.sdc,$(TOP_MACROS),$(CLUSTER_LIB_SS),$(CLUSTER_LEF)))

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_DIR)/synth.v $(TOP_CLUSTER_VIEWS) $(TOP_TCL) flow/top/floorplan.tcl flow/top/power.tcl, \
		$(TOP_DIR)/floorplan.odb,$(call top_layout,floorplan) && $(call log_check,$(TOP_DIR)/floorplan.log))

top-scan: top-floorplan
	$(call top_stage,scan,$(TOP_DIR)/floorplan.odb $(TOP_TCL) flow/common/scan.tcl flow/top/dft.tcl flow/top/scan.tcl, \
		$(TOP_DIR)/scan.odb,$(call top_layout,scan))

top-place: top-scan
	$(call top_stage,place,$(TOP_DIR)/scan.odb $(TOP_TCL) $(TOP_SDC) flow/common/scan.tcl flow/top/dft.tcl flow/top/place.tcl, \
		$(TOP_DIR)/place.odb $(TOP_DIR)/place.def,$(call top_layout,place) && $(call log_check,$(TOP_DIR)/place.log))

top-timing: top-place
	$(call top_stage,timing,$(TOP_DIR)/place.odb $(TOP_TCL) $(TOP_SDC) flow/top/timing.tcl, \
		$(TOP_DIR)/place_func.rpt $(TOP_DIR)/place_shift.rpt, \
		$(call top_pnr_run,flow/top/timing.tcl,$(TOP_DIR)/timing_func.log,$(top_env) MODE=func) && \
		$(call top_pnr_run,flow/top/timing.tcl,$(TOP_DIR)/timing_shift.log,$(top_env) MODE=shift) && \
		$(call log_check,$(TOP_DIR)/timing_func.log $(TOP_DIR)/timing_shift.log))

# openroad draws the picture, since the layout tool draws none
top-picture: top-place
	env IMAGE_DEF=$(TOP_DIR)/place.def IMAGE_FILE=runs/top_placed.png $(top_env) QT_QPA_PLATFORM=offscreen \
		taskset -c $(TOP_CPUS) openroad -no_splash -exit flow/top/image.tcl > $(TOP_DIR)/image.log 2>&1

# floorplan and scan targets of both placed levels
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,$(TOP_MACROS) $(CLUSTER_MACROS)))

floorplan-check:
	python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) $(CLUSTER_LEF) \
		--top-def $(TOP_DIR)/place.def \
		--cluster-def $(CLUSTER_DIR)/detail.def --cluster-report $(CLUSTER_DIR)/floorplan.rpt

# a floorplan that breaks the targets must fail the check
BAD_CASE := tests/cases/floorplan_bad
floorplan-check-bad:
	@mkdir -p $(TOP_DIR)
	@if python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) $(BAD_CASE)/score_cluster.lef \
		--top-def $(BAD_CASE)/top.def > $(TOP_DIR)/floorplan_bad.log; then \
		cat $(TOP_DIR)/floorplan_bad.log; echo "floorplan check passed a bad floorplan"; exit 1; \
	elif grep -q 'cannot run' $(TOP_DIR)/floorplan_bad.log; then \
		cat $(TOP_DIR)/floorplan_bad.log; echo "floorplan check could not read the bad floorplan"; exit 1; \
	else \
		grep '^FAIL' $(TOP_DIR)/floorplan_bad.log; echo "floorplan check failed the bad floorplan, as expected"; \
	fi

# the cluster's netlist after global placement, scan flops in, against its RTL
.PHONY: eqcheck-cluster
eqcheck-cluster: cluster-place
	$(call eqcheck_cluster_run,$(CLUSTER_DIR)/place.odb,$(CLUSTER_DIR)/stages,$(CLUSTER_RTL))
