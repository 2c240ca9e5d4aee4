# whole sign-off: both levels to GDS and the release 1.1 ECO on the top, the
# compact derivative's two levels, the speed grade's, release 1.4's spare
# base and its metal-only ECO, and the two levels of releases 1.5 and 1.6,
# the sign-off command at each (a cluster before its top, since the top's
# levels check reads the cluster's run), then the project's own checks on the
# release top, the top after the ECO, the derivative, the speed grade, the
# spare base and the top after its ECO and releases 1.5 and 1.6, and the
# bench's run that sign-off's lists leave out; every step runs and the
# last line counts them
SIGNOFF_DIR := build/signoff_steps

signoff_step_cluster_layout = $(MAKE) cluster-gds cluster-abstract
signoff_step_cluster_signoff = signoff run signoff/score_cluster.toml
signoff_step_top_layout = $(MAKE) top
signoff_step_top_signoff = signoff run signoff/tree_scorer.toml
signoff_step_eco_layout = $(MAKE) eco
signoff_step_eco_signoff = signoff run signoff/$(ECO_TOP).toml
signoff_step_compact_cluster_layout = $(MAKE) compact-cluster-gds compact-cluster-abstract
signoff_step_compact_cluster_signoff = signoff run signoff/score_cluster_compact.toml
signoff_step_compact_top_layout = $(MAKE) compact-top
signoff_step_compact_top_signoff = signoff run signoff/tree_scorer_compact.toml
signoff_step_speed_cluster_layout = $(MAKE) speed-cluster-gds speed-cluster-abstract
signoff_step_speed_cluster_signoff = signoff run signoff/score_cluster_speed.toml
signoff_step_speed_top_layout = $(MAKE) speed-top
signoff_step_speed_top_signoff = signoff run signoff/tree_scorer_speed.toml
signoff_step_spare_cluster_layout = $(MAKE) spare-cluster-gds spare-cluster-abstract
signoff_step_spare_cluster_signoff = signoff run signoff/score_cluster_spare.toml
signoff_step_spare_top_layout = $(MAKE) spare-top
signoff_step_spare_top_signoff = signoff run signoff/tree_scorer_spare.toml
signoff_step_write_dropped_layout = $(MAKE) write-dropped
signoff_step_write_dropped_signoff = signoff run signoff/$(TOP)_$(WD).toml
signoff_step_power_cluster_layout = $(MAKE) power-cluster-gds power-cluster-abstract
signoff_step_power_cluster_signoff = signoff run signoff/score_cluster_power.toml
signoff_step_power_top_layout = $(MAKE) power-top
signoff_step_power_top_signoff = signoff run signoff/tree_scorer_power.toml
signoff_step_large_cluster_layout = $(MAKE) large-cluster-gds large-cluster-abstract
signoff_step_large_cluster_signoff = signoff run signoff/score_cluster_large.toml
signoff_step_large_top_layout = $(MAKE) large-top
signoff_step_large_top_signoff = signoff run signoff/tree_scorer_large.toml
signoff_step_floorplan = $(MAKE) floorplan-check eco-floorplan-check compact-floorplan-check compact-floorplan-check-bad \
	speed-floorplan-check spare-floorplan-check-spares spare-write-dropped-floorplan-check spare-scan-check-bad clock-pairs-check-bad \
	power-floorplan-check clock-check-bad large-floorplan-check large-floorplan-check-turned-store
signoff_step_checks = $(MAKE) checks eco-checks compact-checks speed-checks spare-checks write-dropped-checks power-checks \
	large-checks
signoff_step_scan = $(MAKE) scan-sim eco-scan-sim compact-scan-sim speed-scan-sim spare-scan-sim write-dropped-scan-sim spare-scan-sim-bad \
	power-scan-sim large-scan-sim
signoff_step_reset = $(MAKE) reset-sim eco-reset-sim compact-reset-sim speed-reset-sim spare-reset-sim write-dropped-reset-sim \
	power-reset-sim power-reset-sim-bad power-gate-sim power-gate-sim-bad large-reset-sim \
	store-bank-sim store-bank-sim-bad
signoff_step_bench_runs = $(MAKE) bench-runs bench-runs-bad

SIGNOFF_STEPS := cluster_layout cluster_signoff top_layout top_signoff eco_layout eco_signoff \
	compact_cluster_layout compact_cluster_signoff compact_top_layout compact_top_signoff \
	speed_cluster_layout speed_cluster_signoff speed_top_layout speed_top_signoff \
	spare_cluster_layout spare_cluster_signoff spare_top_layout spare_top_signoff write_dropped_layout write_dropped_signoff \
	power_cluster_layout power_cluster_signoff power_top_layout power_top_signoff \
	large_cluster_layout large_cluster_signoff large_top_layout large_top_signoff \
	floorplan checks scan reset bench_runs

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_DIR); passed=0; failed=0; \
	$(foreach step,$(SIGNOFF_STEPS), \
	echo "== $(step)"; \
	if ( $(signoff_step_$(step)) ) > $(SIGNOFF_DIR)/$(step).log 2>&1; then \
		passed=$$((passed + 1)); echo "signoff: $(step) passed"; tail -n 1 $(SIGNOFF_DIR)/$(step).log; \
	else \
		failed=$$((failed + 1)); echo "signoff: $(step) FAILED"; tail -n 15 $(SIGNOFF_DIR)/$(step).log; \
	fi; ) \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
