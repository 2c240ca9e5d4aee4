include = ["signoff/tree_scorer.limits.toml", "signoff/tree_scorer_common.toml"]
design = "designs/tree_scorer_score_counters.json"
patience = 2

# the patched RTL resynthesized, and the release 1.0 top after the ECO stage
[files]
synth = "build/tree_scorer_score_counters/synth.v"
def = "build/tree_scorer_score_counters/final.def"
gds = "build/tree_scorer_score_counters/final.gds"

[frozen]
start = "build/tree_scorer/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "an ECO on the routed top of release 1.0: new cells go into free sites and no start cell moves"

# from the plan in the specification, set before the first sign-off run of the ECO
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800
