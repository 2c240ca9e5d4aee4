# the compact derivative of release 1.1: make compact-TARGET makes TARGET of
# the release's flow with VARIANT=compact
COMPACT_MAKE = $(MAKE) --no-print-directory VARIANT=compact

compact-%:
	$(COMPACT_MAKE) $*

# the derivative's own start and reading of the near-square rule
COMPACT_TARGETS := --start-utilization 0.61 --aspect sides
ifeq ($(VARIANT),compact)
FLOORPLAN_TARGETS := $(COMPACT_TARGETS)
endif

# the derivative's floorplan check must fail on the release cluster
.PHONY: compact-floorplan-check-bad
compact-floorplan-check-bad: cluster-detail
	@mkdir -p build/checks_compact
	@$(call expect_failure,python3 flow/check/floorplan_check.py --lef $(CHECK_LEFS) \
		--cluster-def $(CLUSTER_DIR)/detail.def --cluster-report $(CLUSTER_DIR)/floorplan.rpt $(COMPACT_TARGETS), \
		build/checks_compact/floorplan_bad.log,compact floorplan check,^FAIL cluster utilization)

# The derivative's bump feed points for its sign-off configuration, from the
# routed compact top. Pad rows are 28.8 um apart, two thirds of the release's
# pitch, so that each cluster keeps three rows of each rail over it, and each
# rail also takes the free sites of the other's column nearest a cluster's
# middle.
COMPACT_BUMPS := signoff/tree_scorer_compact_bumps.toml
.PHONY: compact-bumps
compact-bumps:
	$(COMPACT_MAKE) top-final
	{ echo "# written by make compact-bumps (flow/top/bumps.py) from the routed compact top"; echo "[power]"; \
		python3 flow/top/bumps.py build/tree_scorer_compact/final.def \
		--block-lef build/score_cluster_compact/views/score_cluster.lef --row-pitch 28.8 --both-rails; } > $(COMPACT_BUMPS)
