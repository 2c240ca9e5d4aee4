include = ["signoff/score_cluster.limits.toml", "signoff/score_cluster_common.toml", "signoff/score_cluster_shared.toml"]
design = "designs/score_cluster.json"

[files]
synth = "build/score_cluster/synth.v"
def = "build/score_cluster/final.def"
gds = "build/score_cluster/final.gds"
