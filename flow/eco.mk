# release 1.1: the score stream counters, an ECO on the routed top of release 1.0
ECO := score_counters
ECO_TOP := $(TOP)_$(ECO)
ECO_DIR := build/$(ECO_TOP)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/$(ECO)/rtl.patch eco/$(ECO)/tb.patch
ECO_RELEASE_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv))

# the patched RTL as synthesis and the simulator read it
ECO_TOP_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv)) $(ECO_SRC)/rtl/lib/store_memory.sv \
	$(ECO_SRC)/rtl/lib/reset_sync.sv $(ECO_SRC)/rtl/lib/clock_gate.sv
ECO_CLUSTER_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/cluster/*.sv)) $(ECO_SRC)/rtl/lib/node_bank.sv \
	$(ECO_SRC)/rtl/lib/lane_memory.sv $(ECO_SRC)/rtl/lib/clock_gate.sv

# $(call eco_stage,name,inputs,outputs,command), rerun when the inputs' content changes
define eco_stage
	@mkdir -p $(ECO_DIR)
	@sum=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(ECO_DIR)/$(1).stamp 2>/dev/null)" ] && ls $(3) >/dev/null 2>&1; then \
		echo "eco $(1): up to date"; \
	else \
		rm -f $(ECO_DIR)/$(1).stamp; echo "eco $(1): running"; \
		$(4) || { echo "eco $(1): failed, see $(ECO_DIR)/$(1).log"; exit 1; }; \
		echo $$sum > $(ECO_DIR)/$(1).stamp; echo "eco $(1): done"; \
	fi
endef

.PHONY: eco-sources eco-lint eco-synth

# a copy of the release's RTL and testbench with the patches applied; rtl/ and
# tb/ themselves stay as released
eco-sources:
	$(call eco_stage,sources,$(ECO_RELEASE_SOURCES) $(ECO_PATCHES), \
		$(ECO_SRC)/rtl/top/tree_scorer.sv $(ECO_SRC)/tb/tree_scorer_tb.sv, \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ \
		&& $(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(patch) &&) true \
		> $(ECO_DIR)/sources.log 2>&1)

eco-lint: eco-sources
	$(call lint_run,$(TOP),$(sort $(ECO_TOP_RTL) $(ECO_CLUSTER_RTL)),$(sort $(wildcard $(ECO_SRC)/rtl/models/*.sv)))

# the patched top resynthesized with the release's script and settings; its
# netlist gives the new registers their names and cones
eco-synth: eco-sources cluster-abstract
	$(call eco_stage,synth,$(ECO_TOP_RTL) $(TOP_SDC) tools/top_synth.tcl flow/common/platform.tcl $(TOP_CLUSTER_VIEWS), \
		$(ECO_DIR)/synth.v, \
		rm -f $(ECO_DIR)/synth.record && $(call top_synth_run,$(ECO_DIR),$(ECO_TOP_RTL),constraints/$(TOP)/func.sdc,$(TOP_MACROS),$(CLUSTER_LIB_SS),$(CLUSTER_LEF)))

# the new registers and their cones, against the release's own synthesis
ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,$(TOP_MACROS))) $(CLUSTER_LEF)
# The flush fix changes the next state of the m_score_tlast register, which
# takes its new cone in place of the old one.
ECO_REPLACED := u_score_slice.out_flags_q[0]
eco-cones: eco-synth top-synth
	$(call eco_stage,cones,$(ECO_DIR)/synth.v $(TOP_DIR)/synth.v flow/eco/cones.py, \
		$(ECO_DIR)/cones.txt, \
		python3 flow/eco/cones.py --release $(TOP_DIR)/synth.v --patched $(ECO_DIR)/synth.v \
			--lef $(ECO_LEFS) --replace '$(ECO_REPLACED)' --out $(ECO_DIR)/cones.txt > $(ECO_DIR)/cones.log 2>&1)

# the ECO stage on the routed release top, then fill, GDS and extracted timing
# as the release's own stages make them
eco_env = $(top_env) BUILD_DIR=$(ECO_DIR)
ECO_TCL = $(TOP_TCL) flow/eco/settings.tcl flow/common/scan.tcl

.PHONY: eco eco-cones eco-edit eco-final eco-gds eco-final-timing eco-picture
eco: eco-gds eco-final-timing

eco-edit: eco-cones top-final
	$(call eco_stage,eco,$(TOP_DIR)/final.odb $(ECO_DIR)/cones.txt $(ECO_TCL) $(TOP_CORNER_VIEWS) $(TOP_SDC) flow/eco/eco.tcl, \
		$(ECO_DIR)/eco.odb $(ECO_DIR)/eco.rpt, \
		$(call top_pnr_run,flow/eco/eco.tcl,$(ECO_DIR)/eco.log,$(eco_env) CORNERS="SS FF" \
			RELEASE_DB=$(TOP_DIR)/final.odb CONE_PATCH=$(ECO_DIR)/cones.txt) && $(call log_check,$(ECO_DIR)/eco.log))

eco-final: eco-edit
	$(call eco_stage,final,$(ECO_DIR)/eco.odb $(TOP_TCL) flow/top/final.tcl, \
		$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v, \
		$(call top_pnr_run,flow/top/final.tcl,$(ECO_DIR)/final.log,$(eco_env)) && $(call log_check,$(ECO_DIR)/final.log))

eco-gds: eco-final
	$(call eco_stage,gds,$(ECO_DIR)/final.def $(CLUSTER_GDS) flow/top/gds.py, \
		$(ECO_DIR)/final.gds, \
		klayout -zz -r flow/top/gds.py -rd lyt=$(ASAP7)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
		-rd def_file=$(ECO_DIR)/final.def -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="$(CLUSTER)=$(CLUSTER_GDS)" \
		-rd design=$(TOP) -rd empty="fake.*" -rd out_file=$(ECO_DIR)/final.gds > $(ECO_DIR)/gds.log 2>&1)

eco-final-timing: eco-final
	$(call eco_stage,final_timing,$(ECO_DIR)/final.odb $(TOP_TCL) $(TOP_SDC) $(TOP_CLUSTER_VIEWS) $(CLUSTER_LIB_TT) $(CLUSTER_LIB_FF) flow/top/timing.tcl, \
		$(foreach run,$(TOP_TIMING_RUNS),$(ECO_DIR)/final_$(subst /,_,$(run)).rpt), \
		true $(foreach run,$(TOP_TIMING_RUNS), && $(call top_pnr_run,flow/top/timing.tcl,$(ECO_DIR)/final_$(subst /,_,$(run)).log,\
		$(eco_env) STAGE=final MODE=$(word 1,$(subst /, ,$(run))) CORNER=$(word 2,$(subst /, ,$(run))))))

# the project's own checks on the top after the ECO: flat timing, the clock
# tree, the layout targets, the floorplan and scan targets, and the scan and
# reset simulations through its netlist
ECO_CHECKS = CHECK_SET=$(ECO) CHECK_TOP_DEF=$(ECO_DIR)/final.def
ECO_SIM_TOP_RTL = $(ECO_TOP_RTL) $(ECO_CLUSTER_RTL)

.PHONY: eco-checks eco-floorplan-check eco-scan-sim eco-reset-sim
eco-checks:
	@mkdir -p $(CHECK_DIR)/$(ECO)
	@$(MAKE) --no-print-directory checks $(ECO_CHECKS)

eco-floorplan-check:
	python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) $(CLUSTER_LEF) \
		--top-def $(ECO_DIR)/final.def \
		--cluster-def $(CLUSTER_DIR)/detail.def --cluster-report $(CLUSTER_DIR)/floorplan.rpt

eco-scan-sim:
	$(call scan_sim,eco_routed,top,$(ECO_DIR)/final.v,$(TOP_MODELS))

eco-reset-sim:
	$(call reset_sim,eco_rtl,top,--sources $(sort $(ECO_SIM_TOP_RTL)) --models $(TOP_MODELS) $(RESET_ICG),sim_rtl_run)
	$(call reset_sim,eco_synth,top,--netlists $(CLUSTER_DIR)/synth.v $(ECO_DIR)/synth.v --models $(TOP_MODELS) --kit $(SIM_KIT),sim_netlist_run)
	$(call reset_sim,eco_routed,top,--netlists $(SCAN_CLUSTER_VIEW) $(ECO_DIR)/final.v --models $(TOP_MODELS) --kit $(SIM_KIT),sim_netlist_run)

# a picture of the area that the ECO changed, its new cells in red, drawn
# from the final DEF in KLayout
eco-picture: eco-final
	$(PYTHON_EXE) flow/eco/picture.py --def $(ECO_DIR)/final.def --lef $(CHECK_LEFS) $(CLUSTER_LEF) \
		--cells $(ECO_DIR)/eco_cells.txt --out runs/eco_area.png --width 900 > $(ECO_DIR)/picture.log 2>&1
