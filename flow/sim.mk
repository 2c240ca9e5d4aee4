include tools/sim_tools.mk

SIM_DIR := build/sim$(VARIANT_SUFFIX)
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CLUSTER_MODELS := rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv
TOP_MODELS := $(CLUSTER_MODELS) rtl/models/fakeram7_2048x39.sv

# the top takes the hardened cluster from its views
SCAN_CLUSTER_ROUTED = $(CLUSTER_DIR)/final.v
SCAN_TOP_ROUTED = $(TOP_DIR)/final.v
SCAN_CLUSTER_VIEW = $(CLUSTER_DIR)/views/$(CLUSTER).v
SCAN_CLUSTER_PLACED = $(SIM_DIR)/placed/$(CLUSTER).v
SCAN_TOP_PLACED = $(SIM_DIR)/placed/$(TOP).v

# $(call scan_sim,label,level,netlist,models,extra prepare options)
define scan_sim
	@mkdir -p $(SIM_DIR)/scan/$(1)
	@python3 tests/scan/scan_sim.py prepare --level $(2) --netlist $(3) --cluster-netlist $(SCAN_CLUSTER_VIEW) \
		--kit $(SIM_KIT) --models $(4) --out $(SIM_DIR)/scan/$(1) $(SCAN_SPARE_OPTIONS) $(5) > $(SIM_DIR)/scan/$(1)/prepare.log 2>&1 \
		|| { cat $(SIM_DIR)/scan/$(1)/prepare.log; exit 1; }
	@$(call sim_netlist_run,$(SIM_DIR)/scan/$(1)/files.f,scan_tb,$(SIM_DIR)/scan/$(1)/sim.log); \
	python3 tests/scan/scan_sim.py check --out $(SIM_DIR)/scan/$(1) --status $$? --label "scan $(1)"
endef

.PHONY: scan-sim scan-sim-routed scan-sim-placed scan-netlists-placed scan-sim-bad scan-sim-case \
	reset-sim reset-sim-rtl reset-sim-synth reset-sim-routed reset-sim-bad reset-sim-case

scan-sim:
	@status=0; for run in routed placed; do \
		$(MAKE) --no-print-directory scan-sim-$$run || status=1; \
	done; exit $$status

scan-sim-routed:
	$(call scan_sim,cluster_routed,cluster,$(SCAN_CLUSTER_ROUTED),$(CLUSTER_MODELS))
	$(call scan_sim,top_routed,top,$(SCAN_TOP_ROUTED),$(TOP_MODELS))

# placed netlists come from the databases as they stand
scan-netlists-placed:
	@mkdir -p $(SIM_DIR)/placed
	@$(call sim_pnr_run,tests/scan/placed_netlist.tcl,$(SIM_DIR)/placed/cluster.log,DATABASE=$(CLUSTER_DIR)/detail.odb OUTPUT=$(SCAN_CLUSTER_PLACED)) && \
		$(call sim_pnr_run,tests/scan/placed_netlist.tcl,$(SIM_DIR)/placed/top.log,DATABASE=$(TOP_DIR)/place.odb OUTPUT=$(SCAN_TOP_PLACED)) || \
		{ cat $(SIM_DIR)/placed/*.log; exit 1; }

scan-sim-placed: scan-netlists-placed
	$(call scan_sim,cluster_placed,cluster,$(SCAN_CLUSTER_PLACED),$(CLUSTER_MODELS))
	$(call scan_sim,top_placed,top,$(SCAN_TOP_PLACED),$(TOP_MODELS))

# each bad case must fail by its own miss: edit file, then the line expected
SCAN_BAD_CASES := cut_chain:^FAIL.chain live_enable:^FAIL.enable
scan-sim-bad:
	@mkdir -p $(SIM_DIR)
	@$(foreach case,$(SCAN_BAD_CASES), \
	label=bad_$(word 1,$(subst :, ,$(case))); \
	if $(MAKE) --no-print-directory scan-sim-case SCAN_CASE=$(word 1,$(subst :, ,$(case))) > $(SIM_DIR)/scan_$$label.log 2>&1; then \
		cat $(SIM_DIR)/scan_$$label.log; echo "scan $$label: passed a bad case"; exit 1; \
	elif grep -q 'cannot run' $(SIM_DIR)/scan_$$label.log || ! grep -q '$(word 2,$(subst :, ,$(case)))' $(SIM_DIR)/scan_$$label.log; then \
		cat $(SIM_DIR)/scan_$$label.log; echo "scan $$label: did not fail by the expected miss"; exit 1; \
	else \
		grep '^FAIL\|^edit' $(SIM_DIR)/scan_$$label.log; echo "scan $$label: failed, as expected"; \
	fi;)

scan-sim-case:
	$(call scan_sim,bad_$(SCAN_CASE),cluster,$(SCAN_CLUSTER_ROUTED),$(CLUSTER_MODELS),--edit tests/cases/scan_bad/$(SCAN_CASE).txt)

# four-state reset simulation of each level, from RTL, the synthesized and the routed netlists
RESET_CLUSTER_RTL = $(CLUSTER_RTL)
RESET_TOP_RTL = $(TOP_RTL) $(CLUSTER_RTL)
RESET_ICG := rtl/models/ICGx1_ASAP7_75t_R.sv
# checks that a variant adds to the bench, such as its gated memory clocks
RESET_CHECKS ?=
RESET_RUNS := rtl synth routed

# $(call reset_sim,label,level,prepare options,simulator run)
define reset_sim
	@mkdir -p $(SIM_DIR)/reset/$(1)
	@python3 tests/reset/reset_sim.py prepare --level $(2) --out $(SIM_DIR)/reset/$(1) $(3) \
		> $(SIM_DIR)/reset/$(1)/prepare.log 2>&1 || { cat $(SIM_DIR)/reset/$(1)/prepare.log; exit 1; }
	@$(call $(4),$(SIM_DIR)/reset/$(1)/files.f,reset_tb,$(SIM_DIR)/reset/$(1)/sim.log); \
	python3 tests/reset/reset_sim.py check --out $(SIM_DIR)/reset/$(1) --status $$? --label "reset $(1)"
endef

# every run is made and reported before the target fails
reset-sim:
	@status=0; for run in $(RESET_RUNS); do \
		$(MAKE) --no-print-directory reset-sim-$$run || status=1; \
	done; exit $$status

reset-sim-rtl:
	$(call reset_sim,cluster_rtl,cluster,--sources $(RESET_CLUSTER_RTL) --models $(CLUSTER_MODELS) $(RESET_CHECKS) $(RESET_ICG),sim_rtl_run)
	$(call reset_sim,top_rtl,top,--sources $(RESET_TOP_RTL) --models $(TOP_MODELS) $(RESET_CHECKS) $(RESET_ICG),sim_rtl_run)

reset-sim-synth:
	$(call reset_sim,cluster_synth,cluster,--netlists $(CLUSTER_DIR)/synth.v --models $(CLUSTER_MODELS) $(RESET_CHECKS) --kit $(SIM_KIT),sim_netlist_run)
	$(call reset_sim,top_synth,top,--netlists $(CLUSTER_DIR)/synth.v $(TOP_DIR)/synth.v --models $(TOP_MODELS) $(RESET_CHECKS) --kit $(SIM_KIT),sim_netlist_run)

reset-sim-routed:
	$(call reset_sim,cluster_routed,cluster,--netlists $(SCAN_CLUSTER_ROUTED) --models $(CLUSTER_MODELS) $(RESET_CHECKS) --kit $(SIM_KIT),sim_netlist_run)
	$(call reset_sim,top_routed,top,--netlists $(SCAN_CLUSTER_VIEW) $(SCAN_TOP_ROUTED) --models $(TOP_MODELS) $(RESET_CHECKS) --kit $(SIM_KIT),sim_netlist_run)

reset-sim-bad:
	@mkdir -p $(SIM_DIR)
	@if $(MAKE) --no-print-directory reset-sim-case > $(SIM_DIR)/reset_bad.log 2>&1; then \
		cat $(SIM_DIR)/reset_bad.log; echo "reset bad_no_error_reset: passed a bad case"; exit 1; \
	elif grep -q 'cannot run' $(SIM_DIR)/reset_bad.log || ! grep -q '^FAIL unknown sc_error' $(SIM_DIR)/reset_bad.log; then \
		cat $(SIM_DIR)/reset_bad.log; echo "reset bad_no_error_reset: did not fail by the expected miss"; exit 1; \
	else \
		grep '^FAIL\|^edit' $(SIM_DIR)/reset_bad.log; echo "reset bad_no_error_reset: failed, as expected"; \
	fi

reset-sim-case:
	$(call reset_sim,bad_no_error_reset,cluster,--sources $(RESET_CLUSTER_RTL) --models $(CLUSTER_MODELS) $(RESET_ICG) \
		--edit tests/cases/reset_bad/no_error_reset.txt,sim_rtl_run)
