include = ["signoff/tree_scorer.limits.toml", "signoff/tree_scorer_common.toml", "signoff/tree_scorer_shared.toml",
    "signoff/tree_scorer_bumps.toml"]
design = "designs/tree_scorer_write_dropped.json"
patience = 2

# release 1.4's metal-only ECO: STATUS bits 12 and 13 on the spare base's
# routed top, made from its spare cells alone
[files]
synth = "build/tree_scorer_write_dropped/synth.v"
def = "build/tree_scorer_write_dropped/final.def"
gds = "build/tree_scorer_write_dropped/final.gds"

[[macro]]
name = "score_cluster"
lef = "build/score_cluster_spare/views/score_cluster.lef"
gds = "build/score_cluster_spare/final.gds"
lib = { slow = "build/score_cluster_spare/views/score_cluster_SS.lib", typical = "build/score_cluster_spare/views/score_cluster_TT.lib", fast = "build/score_cluster_spare/views/score_cluster_FF.lib" }

# The start DEF is the spare base as the ECO stage read it. Every net that
# the change touches is routed in M2 to M4, so M5 and up and the cuts from V4
# up keep their masks.
[frozen]
start = "build/tree_scorer_write_dropped/start.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only change from the spare cells of the base: no cell is added, removed, moved or resized, fill stays, and only M1 to M4 and their cuts change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan's bound on nets routed again: the change's new nets, the tapped
# and joined nets, the tie nets of the groups used and the scan links (76 in
# the first plan of the change).
[[goal]]
figure = "nets_rerouted"
max = 120
