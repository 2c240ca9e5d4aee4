include = ["signoff/tree_scorer_speed.limits.toml", "signoff/tree_scorer_speed_common.toml", "signoff/tree_scorer_shared.toml",
    "signoff/tree_scorer_bumps.toml"]
design = "designs/tree_scorer_speed.json"
patience = 2

# the 1.1 GHz speed grade: the patched RTL of release 1.1 in the release
# outline, around four copies of the speed grade's cluster
[files]
synth = "build/tree_scorer_speed/synth.v"
def = "build/tree_scorer_speed/final.def"
gds = "build/tree_scorer_speed/final.gds"

[[macro]]
name = "score_cluster"
lef = "build/score_cluster_speed/views/score_cluster.lef"
gds = "build/score_cluster_speed/final.gds"
lib = { slow = "build/score_cluster_speed/views/score_cluster_SS.lib", typical = "build/score_cluster_speed/views/score_cluster_TT.lib", fast = "build/score_cluster_speed/views/score_cluster_FF.lib" }
