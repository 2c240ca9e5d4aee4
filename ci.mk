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

# The compact derivative: its top's RTL and bench are the ECO's, file for
# file, so the ECO's function step covers them. Its cluster joins the
# release cluster's RTL to the ECO's bench, which no other step runs.
ci_step_compact_cluster_function = $(MAKE) eco-sources && signoff run signoff/score_cluster_compact.toml \
	--only $(SIGNOFF_FUNCTION) --out $(CI_DIR)/signoff_cluster_compact
ci_step_compact_cluster_flow = $(MAKE) compact-ci-cluster
ci_step_compact_cluster_early = $(MAKE) compact-cluster-place && signoff run signoff/score_cluster_compact.toml \
	--early build/score_cluster_compact/place.def --out $(CI_DIR)/early_cluster_compact
ci_step_compact_floorplan = $(MAKE) compact-cluster-detail && python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) \
	--cluster-def build/score_cluster_compact/detail.def --cluster-report build/score_cluster_compact/floorplan.rpt \
	--cluster-settings flow/cluster/settings.tcl flow/cluster/compact.tcl $(COMPACT_TARGETS) \
	&& $(MAKE) compact-floorplan-check-bad

# The speed grade's cluster joins the release cluster's RTL to the ECO's
# bench, as the compact cluster does, and its top's RTL and bench are the
# ECO's, file for file, so the function steps above cover both levels.
ci_step_speed_cluster_flow = $(MAKE) speed-ci-cluster
ci_step_speed_cluster_early = $(MAKE) speed-cluster-place && signoff run signoff/score_cluster_speed.toml \
	--early build/score_cluster_speed/place.def --out $(CI_DIR)/early_cluster_speed
ci_step_speed_floorplan = $(MAKE) speed-cluster-detail && python3 flow/check/floorplan_check.py \
	--lef $(CHECK_LEFS) $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	--cluster-def build/score_cluster_speed/detail.def --cluster-report build/score_cluster_speed/floorplan.rpt \
	--cluster-settings flow/cluster/settings.tcl flow/cluster/speed.tcl

# Release 1.4: the ECO's patched bench and its mutants, which no other step
# runs, and the spare cluster through global placement, its early sign-off,
# and its floorplan and spare check with the spare check's bad cases. The
# spare base's top RTL and bench are the ECO's of release 1.1.
ci_step_write_dropped_function = $(MAKE) write-dropped-sources && signoff run signoff/$(TOP)_$(WD).toml \
	--only $(SIGNOFF_FUNCTION) --out $(CI_DIR)/signoff_write_dropped
ci_step_spare_cluster_flow = $(MAKE) spare-ci-cluster
ci_step_spare_cluster_early = $(MAKE) spare-cluster-place && signoff run signoff/score_cluster_spare.toml \
	--early build/score_cluster_spare/place.def --out $(CI_DIR)/early_cluster_spare
ci_step_spare_floorplan = $(MAKE) spare-cluster-detail && python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) \
	--cluster-def build/score_cluster_spare/detail.def --cluster-report build/score_cluster_spare/floorplan.rpt \
	--cluster-settings flow/cluster/settings.tcl flow/cluster/spare.tcl --cluster-spares build/score_cluster_spare/spares.txt \
	&& $(MAKE) spare-scan-check-bad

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

CI_STEPS := model cluster_function top_function eco_function cluster_flow equivalence cluster_early top_early floorplan floorplan_bad \
	compact_cluster_function compact_cluster_flow compact_cluster_early compact_floorplan \
	speed_cluster_flow speed_cluster_early speed_floorplan \
	write_dropped_function spare_cluster_flow spare_cluster_early spare_floorplan \
	power_cluster_function power_top_function power_cluster_flow power_cluster_early power_floorplan power_gate \
	clock_check_bad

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
