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
# routed compact top. Each rail's pads stand 27 um apart, five M9 strap
# pitches, and the rails are staggered by half that both ways, so that every
# cluster has at least 12 pads of each rail over it. On so fine a grid the
# release's extra pads over each cluster's middle would overlap their
# neighbours, and are left out.
COMPACT_BUMPS := signoff/tree_scorer_compact_bumps.toml
.PHONY: compact-bumps
compact-bumps:
	$(COMPACT_MAKE) top-final
	{ echo "# written by make compact-bumps (flow/top/bumps.py) from the routed compact top"; echo "[power]"; \
		python3 flow/top/bumps.py build/tree_scorer_compact/final.def \
		--block-lef build/score_cluster_compact/views/score_cluster.lef --pitch 27.0 --no-cluster-pads; } > $(COMPACT_BUMPS)

# The derivative's per-port flat timing with the unchanged cluster set, kept
# beside release 1.0's table after the revision as a budget record, and the
# worst port of each group and context in both, after make compact-checks.
.PHONY: compact-flat-record
compact-flat-record:
	test -s build/checks_compact/final/flat_ports.csv
	cp build/checks_compact/final/flat_ports.csv runs/compact_flat_ports.csv
	python3 flow/budget/compare.py --before runs/flat_timing_ports_after.csv --after runs/compact_flat_ports.csv \
		--labels 1.0 1.2
