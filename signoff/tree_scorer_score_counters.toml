include = ["signoff/tree_scorer.limits.toml", "signoff/tree_scorer_common.toml", "signoff/tree_scorer_shared.toml",
    "signoff/tree_scorer_release.toml", "signoff/tree_scorer_bumps.toml"]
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
except = ["_24879_", "_24880_", "_24883_"]
reason = "an ECO on the routed top of release 1.0: new cells go into free sites and no start cell moves; the three cells excepted were the next-state logic of the m_score_tlast register, which the late flush fix gives a new cone, and they are removed"

# From the plan in the specification: new cells one for each new net, the
# release nets whose pins change, and about a hundred neighbours that the
# router moves. First set at 800, 0, 0 and 800 for the counters alone, and
# set again once the fix of the late flush joined the ECO.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200
