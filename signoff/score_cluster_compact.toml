include = ["signoff/score_cluster_compact.limits.toml", "signoff/score_cluster_common.toml", "signoff/score_cluster_shared.toml"]
design = "designs/score_cluster_compact.json"

# the compact derivative: the release's cluster RTL and constraint set in the
# smaller outline, verified by the bench of release 1.1
[files]
synth = "build/score_cluster_compact/synth.v"
def = "build/score_cluster_compact/final.def"
gds = "build/score_cluster_compact/final.gds"
