include = ["signoff/tree_scorer_compact.limits.toml", "signoff/tree_scorer_common.toml", "signoff/tree_scorer_shared.toml",
    "signoff/tree_scorer_compact_bumps.toml"]
design = "designs/tree_scorer_compact.json"
patience = 2

# the compact derivative: the patched RTL of release 1.1 laid out again
# around four copies of the compact cluster
[files]
synth = "build/tree_scorer_compact/synth.v"
def = "build/tree_scorer_compact/final.def"
gds = "build/tree_scorer_compact/final.gds"

[[macro]]
name = "score_cluster"
lef = "build/score_cluster_compact/views/score_cluster.lef"
gds = "build/score_cluster_compact/final.gds"
lib = { slow = "build/score_cluster_compact/views/score_cluster_SS.lib", typical = "build/score_cluster_compact/views/score_cluster_TT.lib", fast = "build/score_cluster_compact/views/score_cluster_FF.lib" }
