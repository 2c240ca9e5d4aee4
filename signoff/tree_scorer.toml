include = ["signoff/tree_scorer.limits.toml", "signoff/tree_scorer_common.toml", "signoff/tree_scorer_shared.toml",
    "signoff/tree_scorer_release.toml", "signoff/tree_scorer_bumps.toml"]
design = "designs/tree_scorer.json"
patience = 2

[files]
synth = "build/tree_scorer/synth.v"
def = "build/tree_scorer/final.def"
gds = "build/tree_scorer/final.gds"

