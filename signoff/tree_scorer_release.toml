# the cluster of release 1.0, which its ECO keeps

[[macro]]
name = "score_cluster"
lef = "build/score_cluster/views/score_cluster.lef"
gds = "build/score_cluster/final.gds"
lib = { slow = "build/score_cluster/views/score_cluster_SS.lib", typical = "build/score_cluster/views/score_cluster_TT.lib", fast = "build/score_cluster/views/score_cluster_FF.lib" }
