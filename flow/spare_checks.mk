# scan and clock checks of the spare cells of release 1.4
SPARE_SCAN_CASE := tests/cases/spare_scan_bad
CLOCK_PAIRS_CASE := tests/cases/clock_pairs_bad

# spare lists of the level builds, and the spares that the ECO used
SPARE_CLUSTER_LIST ?= $(CLUSTER_DIR)/spares.txt
SPARE_TOP_LIST ?= $(TOP_DIR)/spares.txt
SPARE_ECO_DIR ?= build/$(TOP)_write_dropped
# the reset synchronizers' flops have a clear and stay off the chains
SPARE_OFF_CHAIN ?= 'u_reset_sync*'

.PHONY: floorplan-check-spares write-dropped-floorplan-check spare-scan-check-bad clock-pairs-check-bad

# the floorplan and scan check of the placed levels, flops counted by the spare lists
floorplan-check-spares:
	python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) $(CLUSTER_LEF) \
		--top-def $(TOP_DIR)/place.def \
		--cluster-def $(CLUSTER_DIR)/detail.def --cluster-report $(CLUSTER_DIR)/floorplan.rpt $(FLOORPLAN_SETTINGS) \
		--cluster-spares $(SPARE_CLUSTER_LIST) --top-spares $(SPARE_TOP_LIST) --off-chain $(SPARE_OFF_CHAIN)

# the top after the metal-only ECO, its used spare flop on a chain
write-dropped-floorplan-check:
	python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) $(CLUSTER_LEF) \
		--top-def $(SPARE_ECO_DIR)/final.def --top-settings $(TOP_SETTINGS) \
		--top-spares $(SPARE_TOP_LIST) --spares-used $(SPARE_ECO_DIR)/spares_used.txt --off-chain $(SPARE_OFF_CHAIN)

# $(call exact_misses,log,list,name): the log fails by exactly the items of the list
exact_misses = grep '^FAIL' $(1) | cut -d: -f1 | diff - $(2) > /dev/null \
	|| { cat $(1); echo "$(3) failed by other misses than $(2)"; exit 1; }

# $(call expect_pass,command,log,name)
expect_pass = $(1) > $(2) 2>&1 || { cat $(2); echo "$(3) failed its fixed case"; exit 1; }

# The cluster case holds an unused spare flop on a chain and a functional flop
# off the chains. The top case, after the ECO, holds a spare missing from the
# DEF and a used spare flop off the chains. Both pass with the faults removed.
SPARE_SCAN_CLUSTER = python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) \
	--cluster-report $(SPARE_SCAN_CASE)/floorplan.rpt --cluster-spares $(SPARE_SCAN_CASE)/spares.txt --cluster-def
SPARE_SCAN_TOP = python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) $(SPARE_SCAN_CASE)/score_cluster.lef \
	--top-spares $(SPARE_SCAN_CASE)/top_spares.txt --spares-used $(SPARE_SCAN_CASE)/spares_used.txt \
	--off-chain 'u_reset_sync.*' --top-def

spare-scan-check-bad:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,$(SPARE_SCAN_CLUSTER) $(SPARE_SCAN_CASE)/cluster.def, \
		$(CHECK_DIR)/spare_scan_cluster_bad.log,spare scan check,^FAIL cluster spare flops)
	@$(call exact_misses,$(CHECK_DIR)/spare_scan_cluster_bad.log,$(SPARE_SCAN_CASE)/cluster_fails.txt,spare scan check)
	@$(call expect_failure,$(SPARE_SCAN_TOP) $(SPARE_SCAN_CASE)/top.def, \
		$(CHECK_DIR)/spare_scan_top_bad.log,spare scan check,^FAIL top functional flops)
	@$(call exact_misses,$(CHECK_DIR)/spare_scan_top_bad.log,$(SPARE_SCAN_CASE)/top_fails.txt,spare scan check)
	@$(call expect_pass,$(SPARE_SCAN_CLUSTER) $(SPARE_SCAN_CASE)/cluster_fixed.def,$(CHECK_DIR)/spare_scan_cluster_fixed.log,spare scan check)
	@$(call expect_pass,$(SPARE_SCAN_TOP) $(SPARE_SCAN_CASE)/top_fixed.def,$(CHECK_DIR)/spare_scan_top_fixed.log,spare scan check)
	@tail -n 1 -q $(CHECK_DIR)/spare_scan_cluster_fixed.log $(CHECK_DIR)/spare_scan_top_fixed.log
	@echo "spare scan check passed both cases with their faults removed"

# The WRITE_DROPPED register sits on a late leaf of the tree, 112 ps after the
# read data registers that it feeds. The same session passes without the pairs.
clock-pairs-check-bad:
	@mkdir -p $(CHECK_DIR)
	@$(call expect_failure,python3 flow/check/clock_check.py --budget flow/check/clock_budget.toml \
		--pairs $(CLOCK_PAIRS_CASE)/pairs.txt $(CLOCK_PAIRS_CASE)/clock_SS.txt, \
		$(CHECK_DIR)/clock_pairs_bad.log,clock check,^FAIL SS pair spare_t3_flop to)
	@$(call exact_misses,$(CHECK_DIR)/clock_pairs_bad.log,$(CLOCK_PAIRS_CASE)/fails.txt,clock check)
	@$(call expect_pass,python3 flow/check/clock_check.py --budget flow/check/clock_budget.toml $(CLOCK_PAIRS_CASE)/clock_SS.txt, \
		$(CHECK_DIR)/clock_pairs_unpaired.log,clock check)
	@echo "clock check passed the same session without the pairs"
