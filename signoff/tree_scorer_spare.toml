include = ["signoff/tree_scorer.limits.toml", "signoff/tree_scorer_common.toml", "signoff/tree_scorer_shared.toml",
    "signoff/tree_scorer_bumps.toml"]
design = "designs/tree_scorer_spare.json"
patience = 2

# release 1.4's spare base: the patched RTL of release 1.1 laid out again with
# spare groups, around four copies of the spare cluster
[files]
synth = "build/tree_scorer_spare/synth.v"
def = "build/tree_scorer_spare/final.def"
gds = "build/tree_scorer_spare/final.gds"

[[macro]]
name = "score_cluster"
lef = "build/score_cluster_spare/views/score_cluster.lef"
gds = "build/score_cluster_spare/final.gds"
lib = { slow = "build/score_cluster_spare/views/score_cluster_SS.lib", typical = "build/score_cluster_spare/views/score_cluster_TT.lib", fast = "build/score_cluster_spare/views/score_cluster_FF.lib" }
