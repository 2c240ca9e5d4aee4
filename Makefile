# The compact derivative (VARIANT=compact) runs the same scripts with a
# settings file of its own on top of each level's, in build folders of its own.
VARIANT ?=
VARIANT_SUFFIX := $(if $(VARIANT),_$(VARIANT))

# cell flavours placed, by the kit's letters; the speed grade adds SL
CELL_FLAVOUR_LETTERS := R L
# a variant with a period of its own has a functional constraints file of its own
func_sdc = $(firstword $(wildcard constraints/$(1)/func_$(VARIANT).sdc) constraints/$(1)/func.sdc)
# functional constraints for views, without the driving cells, a variant's period kept
views_sdc = { grep -h '^set ::core_clk_period' $(call func_sdc,$(1)) || true; grep -v '^set_driving_cell' constraints/$(1)/func.sdc; }

include tools/tools.mk
-include flow/top.mk
-include flow/check.mk
-include flow/sim.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/compact.mk
-include flow/speed.mk
-include flow/spare.mk
-include flow/spare_checks.mk
-include flow/power.mk
-include flow/power_checks.mk
-include flow/large.mk
-include flow/bench_runs.mk
-include flow/store_bank_checks.mk
include ci.mk
include signoff.mk

THREADS := 8
CLUSTER_CPUS ?= 0-7
export THREADS

CLUSTER := score_cluster
CLUSTER_DIR := build/$(CLUSTER)$(VARIANT_SUFFIX)
CLUSTER_RTL ?= $(sort $(wildcard rtl/cluster/*.sv)) rtl/lib/node_bank.sv rtl/lib/lane_memory.sv rtl/lib/clock_gate.sv
CLUSTER_MACROS := fakeregfile_128x64 fakeregfile_64x64
CLUSTER_SDC := $(wildcard constraints/$(CLUSTER)/func_$(VARIANT).sdc) constraints/$(CLUSTER)/func.sdc constraints/$(CLUSTER)/shift.sdc constraints/$(CLUSTER)/budgets.tcl
COMMON_TCL := $(sort $(wildcard flow/common/*.tcl))
CLUSTER_SETTINGS := flow/cluster/settings.tcl $(if $(VARIANT),flow/cluster/$(VARIANT).tcl)

# A stage reruns only when the content of its inputs changes. Each stamp holds
# one hash over the inputs' contents; outputs that vanished also force a run.
# $(call stage,name,inputs,outputs,command)
define stage
	@mkdir -p $(CLUSTER_DIR)
	@sum=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(CLUSTER_DIR)/$(1).stamp 2>/dev/null)" ] && ls $(3) >/dev/null 2>&1; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(CLUSTER_DIR)/$(1).stamp; echo "$(1): running"; \
		$(4) || { echo "$(1): failed, see $(CLUSTER_DIR)/$(1).log"; exit 1; }; \
		echo $$sum > $(CLUSTER_DIR)/$(1).stamp; echo "$(1): done"; \
	fi
endef

cluster_env = BUILD_DIR=$(CLUSTER_DIR) DESIGN=$(CLUSTER) MACROS="$(CLUSTER_MACROS)" \
	$(if $(VARIANT),VARIANT=$(VARIANT) VARIANT_SETTINGS=flow/cluster/$(VARIANT).tcl)
cluster_stage = $(call pnr_run,flow/cluster/$(1).tcl,$(CLUSTER_DIR)/$(1).log,$(cluster_env) $(2)) \
	&& $(call log_check,$(CLUSTER_DIR)/$(1).log)
cluster_timing = $(call pnr_run,flow/common/timing.tcl,$(CLUSTER_DIR)/$(1)_$(2).log,$(cluster_env) STAGE=$(1) MODE=$(2)) \
	&& $(call log_check,$(CLUSTER_DIR)/$(1)_$(2).log)

.PHONY: cluster cluster-lint cluster-synth cluster-floorplan cluster-macros cluster-pins cluster-pdn cluster-scan \
	cluster-place cluster-detail cluster-abstract cluster-picture ci-cluster \
	cluster-cts cluster-route cluster-eco cluster-final cluster-gds cluster-views cluster-routed-picture

cluster: cluster-detail

cluster-lint:
	$(call lint_run,$(CLUSTER),$(CLUSTER_RTL),$(sort $(wildcard rtl/models/*.sv)))

cluster-synth:
	$(call stage,synth,$(CLUSTER_RTL) $(CLUSTER_SDC) tools/synth.tcl flow/common/platform.tcl, \
		$(CLUSTER_DIR)/synth.v, \
		rm -f $(CLUSTER_DIR)/synth.record && $(call synth_run,$(CLUSTER),$(CLUSTER_DIR),$(CLUSTER_RTL),$(call func_sdc,$(CLUSTER)),$(CLUSTER_MACROS)) \
		&& $(call log_check,$(CLUSTER_DIR)/synth.log))

cluster-floorplan: cluster-synth
	$(call stage,floorplan,$(CLUSTER_DIR)/synth.v $(COMMON_TCL) $(CLUSTER_SETTINGS) flow/cluster/floorplan.tcl, \
		$(CLUSTER_DIR)/floorplan.odb,$(call cluster_stage,floorplan))

cluster-macros: cluster-floorplan
	$(call stage,macros,$(CLUSTER_DIR)/floorplan.odb $(COMMON_TCL) $(CLUSTER_SETTINGS) flow/cluster/macros.tcl, \
		$(CLUSTER_DIR)/macros.odb,$(call cluster_stage,macros))

cluster-pins: cluster-macros
	$(call stage,pins,$(CLUSTER_DIR)/macros.odb $(COMMON_TCL) $(CLUSTER_SETTINGS) flow/cluster/pins.tcl, \
		$(CLUSTER_DIR)/pins.odb,$(call cluster_stage,pins))

cluster-pdn: cluster-pins
	$(call stage,pdn,$(CLUSTER_DIR)/pins.odb $(COMMON_TCL) $(CLUSTER_SETTINGS) flow/cluster/pdn.tcl, \
		$(CLUSTER_DIR)/pdn.odb,$(call cluster_stage,pdn))

cluster-scan: cluster-pdn
	$(call stage,scan,$(CLUSTER_DIR)/pdn.odb $(COMMON_TCL) $(CLUSTER_SETTINGS) flow/cluster/scan.tcl, \
		$(CLUSTER_DIR)/scan.odb,$(call cluster_stage,scan))

cluster-place: cluster-scan
	$(call stage,place,$(CLUSTER_DIR)/scan.odb $(COMMON_TCL) $(CLUSTER_SETTINGS) flow/cluster/place.tcl $(CLUSTER_SDC), \
		$(CLUSTER_DIR)/place.odb,$(call cluster_stage,place))

cluster-detail: cluster-place
	$(call stage,detail,$(CLUSTER_DIR)/place.odb $(COMMON_TCL) $(CLUSTER_SETTINGS) flow/cluster/detail.tcl $(CLUSTER_SDC), \
		$(CLUSTER_DIR)/detail.odb $(CLUSTER_DIR)/detail_func.rpt $(CLUSTER_DIR)/detail_shift.rpt, \
		$(call cluster_stage,detail) && $(call cluster_timing,detail,func) && $(call cluster_timing,detail,shift))

# clock tree and routing repair time setup and hold at the slow and the fast corner together
cluster_repair_env = CORNERS="SS FF"
CLUSTER_BACK_TCL := $(COMMON_TCL) $(CLUSTER_SETTINGS) flow/cluster/reports.tcl tools/layout_hooks.tcl $(CLUSTER_SDC)

cluster-cts: cluster-detail
	$(call stage,cts,$(CLUSTER_DIR)/detail.odb $(CLUSTER_BACK_TCL) flow/cluster/cts.tcl, \
		$(CLUSTER_DIR)/cts.odb $(CLUSTER_DIR)/cts.rpt,$(call cluster_stage,cts,$(cluster_repair_env)))

cluster-route: cluster-cts
	$(call stage,route,$(CLUSTER_DIR)/cts.odb $(CLUSTER_BACK_TCL) flow/cluster/route.tcl, \
		$(CLUSTER_DIR)/route.odb $(CLUSTER_DIR)/route.rpt,$(call cluster_stage,route,$(cluster_repair_env)))

cluster-eco: cluster-route
	$(call stage,eco,$(CLUSTER_DIR)/route.odb $(CLUSTER_BACK_TCL) flow/cluster/eco.tcl, \
		$(CLUSTER_DIR)/eco.odb $(CLUSTER_DIR)/eco.rpt,$(call cluster_stage,eco,$(cluster_repair_env)))

cluster-final: cluster-eco
	$(call stage,final,$(CLUSTER_DIR)/eco.odb $(CLUSTER_BACK_TCL) flow/cluster/final.tcl, \
		$(CLUSTER_DIR)/final.odb $(CLUSTER_DIR)/final.def $(CLUSTER_DIR)/final.v,$(call cluster_stage,final))

# GDS from the final DEF and the cells' own layouts; the register files have none
cluster-gds: cluster-final
	$(call stage,gds,$(CLUSTER_DIR)/final.def flow/common/merge_gds.py flow/common/platform.tcl, \
		$(CLUSTER_DIR)/final.gds, \
		$(PYTHON_EXE) flow/common/merge_gds.py --def $(CLUSTER_DIR)/final.def --out $(CLUSTER_DIR)/final.gds \
			--flavours $(CELL_FLAVOUR_LETTERS) --macros $(CLUSTER_MACROS) > $(CLUSTER_DIR)/gds.log 2>&1)

cluster-routed-picture: cluster-final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLUSTER_DIR)/final.def PICTURE_PNG=runs/cluster_route$(VARIANT_SUFFIX).png \
		PICTURE_RESOLUTION=0.24 MACROS="$(CLUSTER_MACROS)" openroad -exit -no_init flow/common/picture.tcl > $(CLUSTER_DIR)/routed_picture.log 2>&1

# views for the top from the routed cluster: LEF and netlist, and Liberty and
# SPEF of each corner in a session of its own, from constraints without the
# driving cells
CLUSTER_VIEWS := $(CLUSTER_DIR)/views
cluster-views: cluster-abstract
cluster-abstract: cluster-final
	$(call stage,abstract,$(CLUSTER_DIR)/final.odb $(COMMON_TCL) $(CLUSTER_SETTINGS) flow/cluster/abstract.tcl $(CLUSTER_SDC), \
		$(CLUSTER_VIEWS)/$(CLUSTER).lef $(CLUSTER_VIEWS)/$(CLUSTER).v \
		$(foreach corner,SS TT FF,$(CLUSTER_VIEWS)/$(CLUSTER)_$(corner).lib $(CLUSTER_VIEWS)/$(CLUSTER)_$(corner).spef), \
		mkdir -p $(CLUSTER_VIEWS) && $(call views_sdc,$(CLUSTER)) > $(CLUSTER_VIEWS)/$(CLUSTER).sdc \
		$(foreach corner,SS TT FF, && $(call pnr_run,flow/cluster/abstract.tcl,$(CLUSTER_DIR)/abstract_$(corner).log,$(cluster_env) CORNER=$(corner)) \
		&& $(call log_check,$(CLUSTER_DIR)/abstract_$(corner).log)))

cluster-picture: cluster-detail
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLUSTER_DIR)/detail.def PICTURE_PNG=$(CLUSTER_DIR)/detail.png \
		PICTURE_RESOLUTION=0.24 MACROS="$(CLUSTER_MACROS)" openroad -exit -no_init flow/common/picture.tcl > $(CLUSTER_DIR)/picture.log 2>&1

# the cluster through global placement, with every constraint check in both modes
ci-cluster: cluster-place
	$(call cluster_timing,place,func)
	$(call cluster_timing,place,shift)

# the one revision of the cluster port budgets, from the first flat timing's
# per-port table; its output is committed
.PHONY: rebudget
rebudget:
	python3 flow/budget/rebudget.py --ports runs/flat_timing_ports_before.csv --out constraints/$(CLUSTER)/budgets.tcl

# cells by unit at both levels, beside the flat netlists of the flow
SIZE_DIR := build/size_units
CLUSTER_UNITS := cluster_control node_window issue_crossbar document_lane score_drain clock_gate
TOP_UNITS := model_slice model_store feature_slice feature_dispatch tree_sequencer broadcast_spine \
	score_collector score_slice register_slice register_port cluster_port reset_sync

.PHONY: size-units
size-units: top-synth
	rm -rf $(SIZE_DIR)/$(CLUSTER) $(SIZE_DIR)/$(TOP)
	mkdir -p $(SIZE_DIR)/$(CLUSTER) $(SIZE_DIR)/$(TOP)
	$(call units_synth_run,tools/synth.tcl,$(CLUSTER_UNITS),$(SIZE_DIR)/$(CLUSTER), \
		SYNTH_TOP=$(CLUSTER) SYNTH_RTL="$(CLUSTER_RTL)" SYNTH_SDC=constraints/$(CLUSTER)/func.sdc \
		SYNTH_MACROS="$(CLUSTER_MACROS)" THREADS=$(THREADS),$(CLUSTER_CPUS))
	$(call log_check,$(SIZE_DIR)/$(CLUSTER)/synth.log)
	$(call units_synth_run,tools/top_synth.tcl,$(TOP_UNITS),$(SIZE_DIR)/$(TOP), \
		SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=constraints/$(TOP)/func.sdc SYNTH_MACROS="$(TOP_MACROS)" \
		CLUSTER_LIB=$(CLUSTER_LIB_SS) CLUSTER_LEF=$(CLUSTER_LEF) THREADS=$(TOP_THREADS),$(TOP_CPUS))
	$(call log_check,$(SIZE_DIR)/$(TOP)/synth.log)
	python3 flow/common/unit_cells.py --netlist $(SIZE_DIR)/$(CLUSTER)/synth.v --top $(CLUSTER) \
		--flat $(CLUSTER_DIR)/synth.v --apart $(CLUSTER_MACROS) --out $(SIZE_DIR)/$(CLUSTER).rpt
	python3 flow/common/unit_cells.py --netlist $(SIZE_DIR)/$(TOP)/synth.v --top $(TOP) \
		--flat $(TOP_DIR)/synth.v --apart $(TOP_MACROS) $(CLUSTER) --out $(SIZE_DIR)/$(TOP).rpt
	cat $(SIZE_DIR)/$(CLUSTER).rpt $(SIZE_DIR)/$(TOP).rpt
