# continuous integration: every step runs, each is reported, and the last line counts them
CI_DIR := build/ci
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

ci_step_model = python3 -m pytest -q tests/model
ci_step_cluster_function = signoff run signoff/score_cluster.toml --only $(SIGNOFF_FUNCTION) --out $(CI_DIR)/signoff_cluster
ci_step_top_function = signoff run signoff/tree_scorer.toml --only $(SIGNOFF_FUNCTION) --out $(CI_DIR)/signoff_top
ci_step_eco_function = $(MAKE) eco-sources && signoff run signoff/$(ECO_TOP).toml --only $(SIGNOFF_FUNCTION) --out $(CI_DIR)/signoff_eco
ci_step_cluster_flow = $(MAKE) ci-cluster
ci_step_equivalence = $(MAKE) equiv-cluster
ci_step_cluster_early = $(MAKE) cluster-place && signoff run signoff/score_cluster.toml --early $(CLUSTER_DIR)/place.def --out $(CI_DIR)/early_cluster
ci_step_top_early = $(MAKE) top-synth && signoff run signoff/tree_scorer.toml --early $(TOP_DIR)/synth.v --out $(CI_DIR)/early_top
ci_step_floorplan = $(MAKE) cluster-detail && python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) \
	--cluster-def $(CLUSTER_DIR)/detail.def --cluster-report $(CLUSTER_DIR)/floorplan.rpt
ci_step_floorplan_bad = $(MAKE) floorplan-check-bad

# Releases 1.2 (compact) and 1.3 (speed grade) no longer change in RTL,
# bench or scripts of their own, so their flows, early sign-off and
# floorplan checks run in make signoff alone, with their full sign-off.

# Release 1.4.1: the ECO's patched bench and its mutants, which no other
# step runs. The spare base's flow, early sign-off and floorplan and spare
# checks run in make signoff, with its full sign-off.
ci_step_write_dropped_function = $(MAKE) write-dropped-sources && signoff run signoff/$(TOP)_$(WD).toml \
	--only $(SIGNOFF_FUNCTION) --out $(CI_DIR)/signoff_write_dropped

# Release 1.5: both levels' patched RTL with the bench of release 1.4.1, and
# the cluster through global placement, its early sign-off and its floorplan
# check.
ci_step_power_cluster_function = $(MAKE) power-sources && signoff run signoff/score_cluster_power.toml \
	--only $(SIGNOFF_FUNCTION) --out $(CI_DIR)/signoff_cluster_power
ci_step_power_top_function = $(MAKE) power-sources && signoff run signoff/tree_scorer_power.toml \
	--only $(SIGNOFF_FUNCTION) --out $(CI_DIR)/signoff_top_power
ci_step_power_cluster_flow = $(MAKE) power-ci-cluster
ci_step_power_cluster_early = $(MAKE) power-cluster-place && signoff run signoff/score_cluster_power.toml \
	--early build/score_cluster_power/place.def --out $(CI_DIR)/early_cluster_power
ci_step_power_floorplan = $(MAKE) power-cluster-detail && python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) \
	--cluster-def build/score_cluster_power/detail.def --cluster-report build/score_cluster_power/floorplan.rpt \
	--cluster-settings flow/cluster/settings.tcl flow/cluster/power.tcl
ci_step_power_gate = $(MAKE) power-gate-sim power-gate-sim-bad
ci_step_clock_check_bad = $(MAKE) clock-check-bad

# Release 1.6: both levels' patched RTL with their bench, the cluster through
# global placement with its equivalence proof, early sign-off of the placed
# cluster and the synthesized top, and the placed top's floorplan check with
# a store turned the wrong way.
ci_step_large_cluster_function = $(MAKE) large-sources && signoff run signoff/score_cluster_large.toml \
	--only $(SIGNOFF_FUNCTION) --out $(CI_DIR)/signoff_cluster_large
ci_step_large_top_function = $(MAKE) large-sources && signoff run signoff/tree_scorer_large.toml \
	--only $(SIGNOFF_FUNCTION) --out $(CI_DIR)/signoff_top_large
ci_step_large_cluster_flow = $(MAKE) large-ci-cluster
ci_step_large_equivalence = $(MAKE) large-equiv-cluster
ci_step_large_cluster_early = $(MAKE) large-cluster-place && signoff run signoff/score_cluster_large.toml \
	--early build/score_cluster_large/place.def --out $(CI_DIR)/early_cluster_large
ci_step_large_top_early = $(MAKE) large-top-synth && signoff run signoff/tree_scorer_large.toml \
	--early build/tree_scorer_large/synth.v --out $(CI_DIR)/early_top_large
ci_step_large_floorplan = $(MAKE) large-cluster-detail large-top-place && $(MAKE) large-floorplan-check \
	&& $(MAKE) large-floorplan-check-turned-store
ci_step_large_store_bank = $(MAKE) store-bank-sim store-bank-sim-bad

CI_STEPS := model cluster_function top_function eco_function cluster_flow equivalence cluster_early top_early floorplan floorplan_bad \
	write_dropped_function \
	power_cluster_function power_top_function power_cluster_flow power_cluster_early power_floorplan power_gate \
	clock_check_bad \
	large_cluster_function large_top_function large_cluster_flow large_equivalence large_cluster_early large_top_early \
	large_floorplan large_store_bank

.PHONY: ci
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	$(foreach step,$(CI_STEPS), \
	echo "== $(step)"; \
	if ( $(ci_step_$(step)) ) > $(CI_DIR)/$(step).log 2>&1; then \
		passed=$$((passed + 1)); echo "ci: $(step) passed"; \
	else \
		failed=$$((failed + 1)); echo "ci: $(step) FAILED"; tail -n 25 $(CI_DIR)/$(step).log; \
	fi; ) \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
