include = ["signoff/tree_scorer_power.limits.toml", "signoff/tree_scorer_common.toml", "signoff/tree_scorer_shared.toml",
    "signoff/tree_scorer_bumps.toml"]
design = "designs/tree_scorer_power.json"
patience = 2

# release 1.5: the top of release 1.4.1 with the store's clocks gated by
# access, laid out again around four copies of the release 1.5 cluster
[files]
synth = "build/tree_scorer_power/synth.v"
def = "build/tree_scorer_power/final.def"
gds = "build/tree_scorer_power/final.gds"

[[macro]]
name = "score_cluster"
lef = "build/score_cluster_power/views/score_cluster.lef"
gds = "build/score_cluster_power/final.gds"
lib = { slow = "build/score_cluster_power/views/score_cluster_SS.lib", typical = "build/score_cluster_power/views/score_cluster_TT.lib", fast = "build/score_cluster_power/views/score_cluster_FF.lib" }
