# release 1.4: release 1.1's function laid out again with spare cells at both
# levels (make spare-TARGET makes TARGET with VARIANT=spare), and a metal-only
# ECO on its routed top
SPARE_MAKE = $(MAKE) --no-print-directory VARIANT=spare

spare-%:
	$(SPARE_MAKE) $*

# Parasitics of a routed DEF as sign-off extracts them, which the layout
# tool's own extractor does not match on the clock trunk's wide wires.
# $(call shared_extraction,def,lefs,spef,log)
shared_extraction = env EXTRACT_DEF=$(1) EXTRACT_LEFS="$(2)" EXTRACT_SPEF=$(3) \
	taskset -c $(CHECK_CPUS) openroad -no_splash -exit flow/common/extract.tcl > $(4) 2>&1 \
	&& grep -q 'RCX-0443' $(4) && ! grep -qE '^(Error|\[ERROR)' $(4)

# The clock at each cluster pin, and the hold and setup slack into each
# cluster, in the layout tool's extraction and in sign-off's, at SS and FF,
# on the variant's final top (CORRELATION_TOP names another top's folder)
CORRELATION_TOP ?= $(TOP_DIR)
CORRELATION_DIR = build/correlation/$(notdir $(CORRELATION_TOP))
.PHONY: clock-correlation
clock-correlation:
	@mkdir -p $(CORRELATION_DIR)
	$(call shared_extraction,$(CORRELATION_TOP)/final.def,$(TOP_GDS_LEFS),$(CORRELATION_DIR)/shared.spef,$(CORRELATION_DIR)/extract.log)
	$(foreach corner,SS FF,$(foreach source,layout shared, \
		env MACROS="$(TOP_MACROS)" CLUSTER_LIB=$(CLUSTER_LIB_$(corner)) CORRELATION_DB=$(CORRELATION_TOP)/final.odb \
		CORRELATION_SDC=$(call func_sdc,$(TOP)) CORRELATION_NAME=$(source) CORRELATION_CORNER=$(corner) \
		CORRELATION_SPEF=$(if $(filter layout,$(source)),$(CORRELATION_TOP)/final_$(corner).spef,$(CORRELATION_DIR)/shared.spef) \
		CORRELATION_OUT=$(CORRELATION_DIR)/$(source)_$(corner).txt taskset -c $(CHECK_CPUS) $(PNR) -exit flow/check/clock_correlation.tcl \
		> $(CORRELATION_DIR)/$(source)_$(corner).log 2>&1 && $(call log_check,$(CORRELATION_DIR)/$(source)_$(corner).log) &&)) true
	cat $(CORRELATION_DIR)/*_SS.txt $(CORRELATION_DIR)/*_FF.txt

# the routed top of the spare base and of release 1.5 is repaired and timed
# in sign-off's extraction, and so are the project's checks on both levels
CLUSTER_EXTRACT_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS)
ifneq ($(filter spare power large,$(VARIANT)),)
TOP_ECO_PREPARE = $(call shared_extraction,$(TOP_DIR)/route.def,$(TOP_GDS_LEFS),$(TOP_DIR)/route_shared.spef,$(TOP_DIR)/route_extract.log) &&
TOP_ECO_ENV = CORNERS="SS FF" ROUTED_SPEF=$(TOP_DIR)/route_shared.spef
TOP_FINAL_PREPARE = && $(call shared_extraction,$(TOP_DIR)/final.def,$(TOP_GDS_LEFS),$(TOP_DIR)/final_shared.spef,$(TOP_DIR)/final_extract.log)
TOP_FINAL_ENV = ROUTED_SPEF=$(TOP_DIR)/final_shared.spef
CHECK_VIEWS_EXTRACTION = @$(call shared_extraction,$(CHECK_CLUSTER_DEF),$(CLUSTER_EXTRACT_LEFS),$(CHECK_CLUSTER_SPEF),$(CHECK_VIEWS)/cluster_extract.log) \
	&& $(call shared_extraction,$(CHECK_TOP_DEF),$(TOP_GDS_LEFS),$(CHECK_TOP_SPEF),$(CHECK_VIEWS)/top_extract.log)
endif

# The metal-only ECO of release 1.4 on the spare base's routed top: STATUS
# bits 12 and 13, from spares alone. make write-dropped builds it from the
# spare base (VARIANT=spare is set for it).
WD := write_dropped
WD_DIR := build/$(TOP)_$(WD)
WD_SRC := $(WD_DIR)/src
WD_PATCHES := eco/score_counters/rtl.patch eco/score_counters/tb.patch eco/$(WD)/rtl.patch eco/$(WD)/tb.patch
WD_TOP_RTL = $(sort $(wildcard $(WD_SRC)/rtl/top/*.sv)) $(WD_SRC)/rtl/lib/store_memory.sv \
	$(WD_SRC)/rtl/lib/reset_sync.sv $(WD_SRC)/rtl/lib/clock_gate.sv
WD_CLUSTER_RTL = $(sort $(wildcard $(WD_SRC)/rtl/cluster/*.sv)) $(WD_SRC)/rtl/lib/node_bank.sv \
	$(WD_SRC)/rtl/lib/lane_memory.sv $(WD_SRC)/rtl/lib/clock_gate.sv
# the spare kinds that the change may take, by the names that synthesis reads
WD_KINDS := NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 XNOR2x1 BUFx4f
WD_FLOP_GROUPS := spare_register_port_\d+
wd_env = $(top_env) BUILD_DIR=$(WD_DIR)

# $(call wd_stage,name,inputs,outputs,command), rerun when the inputs' content changes
define wd_stage
	@mkdir -p $(WD_DIR)
	@sum=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(WD_DIR)/$(1).stamp 2>/dev/null)" ] && ls $(3) >/dev/null 2>&1; then \
		echo "write_dropped $(1): up to date"; \
	else \
		rm -f $(WD_DIR)/$(1).stamp; echo "write_dropped $(1): running"; \
		$(4) || { echo "write_dropped $(1): failed, see $(WD_DIR)/$(1).log"; exit 1; }; \
		echo $$sum > $(WD_DIR)/$(1).stamp; echo "write_dropped $(1): done"; \
	fi
endef

.PHONY: write-dropped write-dropped-sources write-dropped-synth write-dropped-arrivals write-dropped-taps write-dropped-map write-dropped-plan \
	write-dropped-edit write-dropped-route write-dropped-final write-dropped-gds write-dropped-final-timing

write-dropped:
	$(SPARE_MAKE) write-dropped-synth write-dropped-gds write-dropped-final-timing

# a copy of the release's sources with both ECOs' patches, in order
write-dropped-sources:
	$(call wd_stage,sources,$(ECO_RELEASE_SOURCES) $(WD_PATCHES), \
		$(WD_SRC)/rtl/top/tree_scorer.sv $(WD_SRC)/tb/tree_scorer_tb.sv, \
		rm -rf $(WD_SRC) && mkdir -p $(WD_SRC) && cp -r rtl tb $(WD_SRC)/ \
		&& $(foreach patch,$(WD_PATCHES),patch -d $(WD_SRC) -p1 --no-backup-if-mismatch -s < $(patch) &&) true \
		> $(WD_DIR)/sources.log 2>&1)

# the patched top resynthesized, which equivalence compares with the change
write-dropped-synth: write-dropped-sources cluster-abstract
	$(call wd_stage,synth,$(WD_TOP_RTL) $(TOP_SDC) tools/top_synth.tcl flow/common/platform.tcl $(TOP_CLUSTER_VIEWS), \
		$(WD_DIR)/synth.v, \
		rm -f $(WD_DIR)/synth.record && $(call top_synth_run,$(WD_DIR),$(WD_TOP_RTL),constraints/$(TOP)/func.sdc,$(TOP_MACROS),$(CLUSTER_LIB_SS),$(CLUSTER_LEF)))

# the base's arrivals at SS, which rank the nets that can serve a tap
write-dropped-arrivals: top-final-timing
	$(call wd_stage,arrivals,$(TOP_DIR)/final.odb $(TOP_DIR)/final_SS.spef $(TOP_TCL) $(TOP_SDC) flow/spare/arrivals.tcl, \
		$(WD_DIR)/arrivals.txt, \
		$(call top_pnr_run,flow/spare/arrivals.tcl,$(WD_DIR)/arrivals.log,$(top_env) ROUTED_SPEF=$(TOP_DIR)/final_SS.spef \
			OUTPUT=$(WD_DIR)/arrivals.txt) && $(call log_check,$(WD_DIR)/arrivals.log))

# the base nets that the change reads and where it joins the next state of
# the read data registers, found by their values on the routed base
# A register's own x1 output on a wire of 122 um broke the slew limit
# (model_format_q's QN at 389 ps against 320 ps), so past 75 um from the
# taps' centre it serves only where no other net carries the tap.
WD_TAPS_OPTIONS ?= --register-reach 75
WD_LIBERTY = $(foreach family,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(family)_[RL]VT_SS_nldm_2*))
write-dropped-taps: top-final write-dropped-arrivals
	$(call wd_stage,taps,$(TOP_DIR)/final.def $(WD_DIR)/arrivals.txt $(WD_LIBERTY) flow/spare/$(WD)_taps.txt flow/spare/eco_taps.py flow/spare/netlist_values.py flow/check/floorplan_check.py flow/spare.mk, \
		$(WD_DIR)/taps.txt $(WD_DIR)/joined.v $(WD_DIR)/change.sdc, \
		python3 flow/spare/eco_taps.py --def $(TOP_DIR)/final.def --liberty $(WD_LIBERTY) --taps flow/spare/$(WD)_taps.txt \
			--arrivals $(WD_DIR)/arrivals.txt --change-top $(WD)_change --wrapper $(WD_DIR)/joined.v --out $(WD_DIR)/taps.txt \
			--sdc $(WD_DIR)/change.sdc \
			$(WD_TAPS_OPTIONS) > $(WD_DIR)/taps.log 2>&1)

# the change with its joins, mapped onto the spare kinds against the taps' arrivals
write-dropped-map: write-dropped-taps
	$(call wd_stage,map,flow/spare/$(WD).v $(WD_DIR)/joined.v $(WD_DIR)/change.sdc tools/eco_map.tcl flow/common/platform.tcl, \
		$(WD_DIR)/change.v, \
		$(call change_map_run,$(WD_DIR),$(WD)_change_joined,flow/spare/$(WD).v $(WD_DIR)/joined.v,$(foreach kind,$(WD_KINDS),$(kind)_ASAP7_75t_R),$(WD_DIR)/change.sdc))

# spares and scan link chosen on the base's routed DEF
write-dropped-plan: write-dropped-map top-final
	$(call wd_stage,plan,$(WD_DIR)/change.v $(WD_DIR)/taps.txt $(TOP_DIR)/final.def $(TOP_DIR)/spares.txt flow/spare/eco_plan.py flow/check/floorplan_check.py flow/spare.mk, \
		$(WD_DIR)/edits.txt $(WD_DIR)/nets.txt $(WD_DIR)/spares_used.txt $(WD_DIR)/pairs.txt $(WD_DIR)/branches.txt, \
		python3 flow/spare/eco_plan.py --def $(TOP_DIR)/final.def --spares $(TOP_DIR)/spares.txt --change $(WD_DIR)/change.v \
			--taps $(WD_DIR)/taps.txt --flop-group '$(WD_FLOP_GROUPS)' --top-chains 16 4 --prefix $(WD) \
			--edits $(WD_DIR)/edits.txt --nets $(WD_DIR)/nets.txt --used $(WD_DIR)/spares_used.txt \
			--report $(WD_DIR)/plan.rpt --pairs $(WD_DIR)/pairs.txt --branches $(WD_DIR)/branches.txt \
			$(WD_PLAN_OPTIONS) > $(WD_DIR)/plan.log 2>&1)

# the edits on the routed base; the start DEF comes from the same session
write-dropped-edit: write-dropped-plan
	$(call wd_stage,edit,$(TOP_DIR)/final.odb $(WD_DIR)/edits.txt flow/spare/eco.tcl $(TOP_TCL), \
		$(WD_DIR)/start.def $(WD_DIR)/edit.def, \
		$(call top_pnr_run,flow/spare/eco.tcl,$(WD_DIR)/edit.log,$(wd_env) BASE_DB=$(TOP_DIR)/final.odb ECO_EDITS=$(WD_DIR)/edits.txt) \
		&& $(call log_check,$(WD_DIR)/edit.log))

# the changed nets and the branches routed with every other net held, then
# spliced into the edited DEF
write-dropped-route: write-dropped-edit
	$(call wd_stage,route,$(WD_DIR)/edit.def $(WD_DIR)/nets.txt $(WD_DIR)/branches.txt flow/spare/eco_route.tcl flow/spare/splice_def.py $(TOP_HOOKS) flow/spare.mk, \
		$(WD_DIR)/final.def, \
		$(call top_pnr_run,flow/spare/eco_route.tcl,$(WD_DIR)/route.log,ECO_LEFS="$(TOP_GDS_LEFS)" ECO_DEF=$(WD_DIR)/edit.def \
			ECO_NETS=$(WD_DIR)/nets.txt ECO_BRANCHES=$(WD_DIR)/branches.txt ECO_ROUTED=$(WD_DIR)/routed.def ECO_TOP_LAYER=$(WD_TOP_LAYER)) \
		&& $(call log_check,$(WD_DIR)/route.log) \
		&& python3 flow/spare/splice_def.py --def $(WD_DIR)/edit.def --routed $(WD_DIR)/routed.def --nets $(WD_DIR)/nets.txt \
			--branches $(WD_DIR)/branches.txt --out $(WD_DIR)/final.def > $(WD_DIR)/splice.log 2>&1)

write-dropped-final: write-dropped-route
	$(call wd_stage,final,$(WD_DIR)/final.def flow/spare/eco_final.tcl $(TOP_HOOKS), \
		$(WD_DIR)/final.odb $(WD_DIR)/final.v, \
		$(call top_pnr_run,flow/spare/eco_final.tcl,$(WD_DIR)/final.log,$(wd_env)) && $(call log_check,$(WD_DIR)/final.log))

write-dropped-gds: write-dropped-final
	$(call wd_stage,gds,$(WD_DIR)/final.def $(CLUSTER_GDS) flow/top/gds.py, \
		$(WD_DIR)/final.gds, \
		klayout -zz -r flow/top/gds.py -rd lyt=$(ASAP7)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
		-rd def_file=$(WD_DIR)/final.def -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="$(CLUSTER)=$(CLUSTER_GDS)" \
		-rd design=$(TOP) -rd empty="fake.*" -rd out_file=$(WD_DIR)/final.gds > $(WD_DIR)/gds.log 2>&1)

write-dropped-final-timing: write-dropped-final
	$(call wd_stage,final_timing,$(WD_DIR)/final.odb $(WD_DIR)/pairs.txt $(TOP_TCL) $(TOP_SDC) $(TOP_CLUSTER_VIEWS) $(CLUSTER_LIB_TT) $(CLUSTER_LIB_FF) flow/top/timing.tcl, \
		$(foreach run,$(TOP_TIMING_RUNS),$(WD_DIR)/final_$(subst /,_,$(run)).rpt), \
		$(call shared_extraction,$(WD_DIR)/final.def,$(TOP_GDS_LEFS),$(WD_DIR)/final_shared.spef,$(WD_DIR)/final_extract.log) \
		$(foreach run,$(TOP_TIMING_RUNS), && $(call top_pnr_run,flow/top/timing.tcl,$(WD_DIR)/final_$(subst /,_,$(run)).log,\
		$(wd_env) ROUTED_SPEF=$(WD_DIR)/final_shared.spef NEW_PATHS=$(WD_DIR)/pairs.txt \
		STAGE=final MODE=$(word 1,$(subst /, ,$(run))) CORNER=$(word 2,$(subst /, ,$(run))))))

# Every tap and join is on a net that the base routes in M1 to M4, so the
# changed nets are routed up to M4 and M5 and up keep their masks.
WD_TOP_LAYER ?= M4

# the masks that the change costs, from the base's and the change's GDS
.PHONY: write-dropped-masks
write-dropped-masks:
	$(SPARE_MAKE) write-dropped-gds
	klayout -b -r flow/spare/gds_layers.py -rd base=build/$(TOP)_spare/final.gds -rd changed=$(WD_DIR)/final.gds \
		-rd top=$(TOP) -rd out=$(WD_DIR)/masks.txt > $(WD_DIR)/masks.log 2>&1
	cat $(WD_DIR)/masks.txt

# unused spare flops stay off the chains, and the scan simulation leaves them out
ifeq ($(VARIANT),spare)
SCAN_SPARE_OPTIONS = --cluster-spares $(CLUSTER_DIR)/spares.txt --top-spares $(TOP_DIR)/spares.txt
endif

# the project's own checks on the top after the change, its new register
# pairs in the clock check, and its scan and reset simulations
WD_CHECKS = CHECK_SET=$(WD) CHECK_TOP_DEF=$(WD_DIR)/final.def CLOCK_PAIRS=$(WD_DIR)/pairs.txt
WD_SIM_TOP_RTL = $(WD_TOP_RTL) $(WD_CLUSTER_RTL)

.PHONY: write-dropped-checks write-dropped-scan-sim write-dropped-reset-sim write-dropped-scan-sim-run write-dropped-reset-sim-run
write-dropped-checks:
	@$(SPARE_MAKE) checks $(WD_CHECKS)

write-dropped-scan-sim:
	$(SPARE_MAKE) write-dropped-scan-sim-run

write-dropped-reset-sim:
	$(SPARE_MAKE) write-dropped-reset-sim-run

write-dropped-scan-sim-run:
	$(call scan_sim,$(WD)_routed,top,$(WD_DIR)/final.v,$(TOP_MODELS))

write-dropped-reset-sim-run:
	$(call reset_sim,$(WD)_rtl,top,--sources $(sort $(WD_SIM_TOP_RTL)) --models $(TOP_MODELS) $(RESET_ICG),sim_rtl_run)
	$(call reset_sim,$(WD)_synth,top,--netlists $(CLUSTER_DIR)/synth.v $(WD_DIR)/synth.v --models $(TOP_MODELS) --kit $(SIM_KIT),sim_netlist_run)
	$(call reset_sim,$(WD)_routed,top,--netlists $(SCAN_CLUSTER_VIEW) $(WD_DIR)/final.v --models $(TOP_MODELS) --kit $(SIM_KIT),sim_netlist_run)

# a picture of the area that the change uses, its spares in red, drawn from
# the final DEF in KLayout
.PHONY: write-dropped-picture
write-dropped-picture:
	$(SPARE_MAKE) write-dropped-final
	$(PYTHON_EXE) flow/eco/picture.py --def $(WD_DIR)/final.def --lef $(CHECK_LEFS) build/score_cluster_spare/views/$(CLUSTER).lef \
		--cells $(WD_DIR)/spares_used.txt --out runs/write_dropped_area.png --width 900 > $(WD_DIR)/picture.log 2>&1
