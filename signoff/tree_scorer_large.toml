include = ["signoff/tree_scorer_large.limits.toml", "signoff/tree_scorer_common.toml", "signoff/tree_scorer_shared.toml",
    "signoff/tree_scorer_large_bumps.toml"]
design = "designs/tree_scorer_large.json"
patience = 2

# release 1.6: release 1.5's top with a store of eight macros in two banks
# for models of up to 128 trees, laid out again in a wider spine around four
# copies of the derivative's cluster
[files]
synth = "build/tree_scorer_large/synth.v"
def = "build/tree_scorer_large/final.def"
gds = "build/tree_scorer_large/final.gds"

[[macro]]
name = "score_cluster"
lef = "build/score_cluster_large/views/score_cluster.lef"
gds = "build/score_cluster_large/final.gds"
lib = { slow = "build/score_cluster_large/views/score_cluster_SS.lib", typical = "build/score_cluster_large/views/score_cluster_TT.lib", fast = "build/score_cluster_large/views/score_cluster_FF.lib" }
