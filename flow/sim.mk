include tools/sim_tools.mk

SIM_DIR := build/sim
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
		--kit $(SIM_KIT) --models $(4) --out $(SIM_DIR)/scan/$(1) $(5) > $(SIM_DIR)/scan/$(1)/prepare.log 2>&1 \
		|| { cat $(SIM_DIR)/scan/$(1)/prepare.log; exit 1; }
	@$(call sim_netlist_run,$(SIM_DIR)/scan/$(1)/files.f,scan_tb,$(SIM_DIR)/scan/$(1)/sim.log); \
	python3 tests/scan/scan_sim.py check --out $(SIM_DIR)/scan/$(1) --status $$? --label "scan $(1)"
endef

.PHONY: scan-sim scan-sim-routed scan-sim-placed scan-netlists-placed scan-sim-bad reset-sim reset-sim-bad

scan-sim: scan-sim-routed scan-sim-placed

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
