include tools/top_tools.mk

TOP := tree_scorer
TOP_DIR := build/$(TOP)$(VARIANT_SUFFIX)
TOP_THREADS := 4
TOP_CPUS ?= 8-11
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv)) rtl/lib/store_memory.sv rtl/lib/reset_sync.sv rtl/lib/clock_gate.sv
# the derivative holds the function of release 1.1: the ECO's patched copy
ifneq ($(VARIANT),)
TOP_RTL = $(ECO_TOP_RTL)
TOP_SOURCES := eco-sources
endif
TOP_MACROS := fakeram7_2048x39
TOP_SDC := $(wildcard constraints/$(TOP)/func_$(VARIANT).sdc) constraints/$(TOP)/func.sdc constraints/$(TOP)/shift.sdc
TOP_SETTINGS := flow/top/settings.tcl $(if $(VARIANT),flow/top/$(VARIANT).tcl)
TOP_TCL = $(COMMON_TCL) flow/top/load.tcl $(TOP_SETTINGS) flow/top/ports.tcl

# the hardened cluster as the top sees it
CLUSTER_LEF ?= $(CLUSTER_DIR)/views/$(CLUSTER).lef
CLUSTER_LIB_SS ?= $(CLUSTER_DIR)/views/$(CLUSTER)_SS.lib
CLUSTER_LIB_TT ?= $(CLUSTER_DIR)/views/$(CLUSTER)_TT.lib
CLUSTER_LIB_FF ?= $(CLUSTER_DIR)/views/$(CLUSTER)_FF.lib
CLUSTER_GDS ?= $(CLUSTER_DIR)/final.gds
TOP_CLUSTER_VIEWS = $(CLUSTER_LEF) $(CLUSTER_LIB_SS)
TOP_CORNER_VIEWS = $(CLUSTER_LEF) $(CLUSTER_LIB_SS) $(CLUSTER_LIB_FF)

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

top_env = BUILD_DIR=$(TOP_DIR) DESIGN=$(TOP) MACROS="$(TOP_MACROS)" CLUSTER_LEF=$(CLUSTER_LEF) \
	CLUSTER_LIB_SS=$(CLUSTER_LIB_SS) CLUSTER_LIB_TT=$(CLUSTER_LIB_TT) CLUSTER_LIB_FF=$(CLUSTER_LIB_FF) \
	$(if $(VARIANT),VARIANT=$(VARIANT) VARIANT_SETTINGS=flow/top/$(VARIANT).tcl)
top_layout = $(call top_pnr_run,flow/top/$(1).tcl,$(TOP_DIR)/$(1).log,$(top_env) $(2))
# stages behind the tree repair at the slow and the fast corner together
top_corners = $(call top_layout,$(1),CORNERS="SS FF") && $(call log_check,$(TOP_DIR)/$(1).log)

.PHONY: top top-synth top-floorplan top-scan top-place top-timing top-picture floorplan-check floorplan-check-bad \
	top-clock top-groute top-groute-timing top-route top-eco top-final top-gds top-final-timing top-route-picture

top: top-gds top-final-timing

# the cluster's views give the black box its pins and timing
top-synth: cluster-abstract $(TOP_SOURCES)
	$(call top_stage,synth,$(TOP_RTL) $(TOP_SDC) tools/top_synth.tcl flow/common/platform.tcl $(TOP_CLUSTER_VIEWS), \
		$(TOP_DIR)/synth.v, \
		rm -f $(TOP_DIR)/synth.record && $(call top_synth_run,$(TOP_DIR),$(TOP_RTL),$(call func_sdc,$(TOP)),$(TOP_MACROS),$(CLUSTER_LIB_SS),$(CLUSTER_LEF)))

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_DIR)/synth.v $(TOP_CLUSTER_VIEWS) $(TOP_TCL) flow/top/floorplan.tcl flow/top/grid.tcl, \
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

top-clock: top-place
	$(call top_stage,clock,$(TOP_DIR)/place.odb $(TOP_TCL) $(TOP_SDC) $(TOP_CORNER_VIEWS) flow/top/clock.tcl $(TOP_HOOKS), \
		$(TOP_DIR)/clock.odb $(TOP_DIR)/clock.rpt,$(call top_corners,clock))

top-groute: top-clock
	$(call top_stage,groute,$(TOP_DIR)/clock.odb $(TOP_TCL) $(TOP_SDC) $(TOP_CORNER_VIEWS) flow/top/groute.tcl $(TOP_HOOKS), \
		$(TOP_DIR)/groute.odb,$(call top_corners,groute))

# timing on the global routes, to judge a floorplan ahead of detailed routing
top-groute-timing: top-groute
	$(foreach corner,SS FF,$(call top_pnr_run,flow/top/timing.tcl,$(TOP_DIR)/groute_func_$(corner).log, \
		$(top_env) STAGE=groute MODE=func CORNER=$(corner)) &&) true

top-route: top-groute
	$(call top_stage,route,$(TOP_DIR)/groute.odb $(TOP_TCL) flow/top/route.tcl, \
		$(TOP_DIR)/route.odb,$(call top_corners,route))

# the router's pin access at each deck marker, rerouted
top-eco: top-route
	$(call top_stage,eco,$(TOP_DIR)/route.odb $(TOP_TCL) $(TOP_SDC) flow/top/eco.tcl $(TOP_HOOKS), \
		$(TOP_DIR)/eco.odb,$(TOP_ECO_PREPARE) $(call top_layout,eco,$(TOP_ECO_ENV)) && $(call log_check,$(TOP_DIR)/eco.log))

top-final: top-eco
	$(call top_stage,final,$(TOP_DIR)/eco.odb $(TOP_TCL) flow/top/final.tcl, \
		$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v,$(call top_layout,final) && $(call log_check,$(TOP_DIR)/final.log))

# the GDS is merged in KLayout, four cluster copies from the cluster's own GDS
ASAP7 := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS) $(CLUSTER_LEF)
TOP_CELL_GDS = $(foreach vt,$(CELL_FLAVOUR_LETTERS),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
top-gds: top-final
	$(call top_stage,gds,$(TOP_DIR)/final.def $(CLUSTER_GDS) flow/top/gds.py, \
		$(TOP_DIR)/final.gds, \
		klayout -zz -r flow/top/gds.py -rd lyt=$(ASAP7)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
		-rd def_file=$(TOP_DIR)/final.def -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="$(CLUSTER)=$(CLUSTER_GDS)" \
		-rd design=$(TOP) -rd empty="fake.*" -rd out_file=$(TOP_DIR)/final.gds > $(TOP_DIR)/gds.log 2>&1)

# extracted timing of the final layout, a session for each mode and corner
TOP_TIMING_RUNS := func/SS func/TT func/FF shift/SS shift/FF
top-final-timing: top-final
	$(call top_stage,final_timing,$(TOP_DIR)/final.odb $(TOP_TCL) $(TOP_SDC) $(TOP_CLUSTER_VIEWS) $(CLUSTER_LIB_TT) $(CLUSTER_LIB_FF) flow/top/timing.tcl, \
		$(foreach run,$(TOP_TIMING_RUNS),$(TOP_DIR)/final_$(subst /,_,$(run)).rpt), \
		true $(TOP_FINAL_PREPARE) $(foreach run,$(TOP_TIMING_RUNS), && $(call top_pnr_run,flow/top/timing.tcl,$(TOP_DIR)/final_$(subst /,_,$(run)).log,\
		$(top_env) $(TOP_FINAL_ENV) STAGE=final MODE=$(word 1,$(subst /, ,$(run))) CORNER=$(word 2,$(subst /, ,$(run))))))

top-route-picture: top-final
	env IMAGE_DEF=$(TOP_DIR)/final.def IMAGE_FILE=runs/top_route$(VARIANT_SUFFIX).png IMAGE_WIDTH=640 $(top_env) QT_QPA_PLATFORM=offscreen \
		taskset -c $(TOP_CPUS) openroad -no_splash -exit flow/top/image.tcl > $(TOP_DIR)/image_route.log 2>&1

# openroad draws the picture, since the layout tool draws none
top-picture: top-place
	env IMAGE_DEF=$(TOP_DIR)/place.def IMAGE_FILE=runs/top_placed$(VARIANT_SUFFIX).png $(top_env) QT_QPA_PLATFORM=offscreen \
		taskset -c $(TOP_CPUS) openroad -no_splash -exit flow/top/image.tcl > $(TOP_DIR)/image.log 2>&1

# floorplan and scan targets of both placed levels
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(foreach vt,$(CELL_FLAVOUR_LETTERS),$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,$(TOP_MACROS) $(CLUSTER_MACROS)))

FLOORPLAN_SETTINGS = --cluster-settings $(CLUSTER_SETTINGS) --top-settings $(TOP_SETTINGS) $(FLOORPLAN_TARGETS)

floorplan-check:
	python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) $(CLUSTER_LEF) \
		--top-def $(TOP_DIR)/place.def \
		--cluster-def $(CLUSTER_DIR)/detail.def --cluster-report $(CLUSTER_DIR)/floorplan.rpt $(FLOORPLAN_SETTINGS)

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
.PHONY: equiv-cluster
equiv-cluster: cluster-place
	$(call equiv_cluster_run,$(CLUSTER_DIR)/place.odb,$(CLUSTER_DIR)/stages,$(CLUSTER_RTL))

# the trial global route's congested gcells over the placed macros
top-congestion-map: top-clock
	$(call top_layout,congestion) && $(call log_check,$(TOP_DIR)/congestion.log)
	python3 flow/check/congestion_map.py --def $(TOP_DIR)/place.def --report $(TOP_DIR)/trial_congestion.rpt \
		--lef $(PLATFORM_LEF)/$(TOP_MACROS).lef $(CLUSTER_LEF) --out runs/top_congestion$(VARIANT_SUFFIX).png
	grep 'GRT-9038\|GRT-9011' $(TOP_DIR)/congestion.log
