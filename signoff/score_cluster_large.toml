include = ["signoff/score_cluster_large.limits.toml", "signoff/score_cluster_common.toml", "signoff/score_cluster_large_shared.toml"]
design = "designs/score_cluster_large.json"

# release 1.6: release 1.5's cluster with an 8-bit tree count for models of
# up to 128 trees, laid out again in the release outline under the release's
# one constraint set
[files]
synth = "build/score_cluster_large/synth.v"
def = "build/score_cluster_large/final.def"
gds = "build/score_cluster_large/final.gds"
