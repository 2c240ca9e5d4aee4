include = ["signoff/score_cluster_power.limits.toml", "signoff/score_cluster_common.toml", "signoff/score_cluster_shared.toml"]
design = "designs/score_cluster_power.json"

# release 1.5: the cluster of release 1.4.1 with its memory clocks gated by
# access, laid out again in the release outline under the release's one
# constraint set, verified by the bench of release 1.4.1
[files]
synth = "build/score_cluster_power/synth.v"
def = "build/score_cluster_power/final.def"
gds = "build/score_cluster_power/final.gds"
