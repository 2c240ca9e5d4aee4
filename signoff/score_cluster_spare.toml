include = ["signoff/score_cluster.limits.toml", "signoff/score_cluster_common.toml", "signoff/score_cluster_shared.toml"]
design = "designs/score_cluster_spare.json"

# release 1.4's spare base: the release's cluster RTL and constraint set in
# the release outline, laid out again with spare groups, verified by the bench
# of release 1.1
[files]
synth = "build/score_cluster_spare/synth.v"
def = "build/score_cluster_spare/final.def"
gds = "build/score_cluster_spare/final.gds"
