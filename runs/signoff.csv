name,figure,value
score_cluster,bench_tree_cycles,50.26
score_cluster,cell_area_um2,2023.31
score_cluster,core_area_um2,10064.2
score_cluster,die_area_um2,10506.8
score_cluster,excepted_endpoints,0
score_cluster,exceptions,2
score_cluster,hold_slack_ns,0.010938
score_cluster,period_ns,1
score_cluster,power_mw,110.182
score_cluster,setup_slack_ns,0.089169
score_cluster,synth_cells,10589
score_cluster,timed_endpoints,12276
score_cluster,wire_length_um,148210
tree_scorer,bench_tree_cycles,50.32
tree_scorer,cell_area_um2,3292.19
tree_scorer,core_area_um2,55566.3
tree_scorer,die_area_um2,82774.9
tree_scorer,excepted_endpoints,24
tree_scorer,exceptions,6
tree_scorer,hold_slack_ns,0.010649
tree_scorer,max_delays_ns,1
tree_scorer,period_ns,1
tree_scorer,power_mw,481.216
tree_scorer,setup_slack_ns,0.092765
tree_scorer,synth_cells,14477
tree_scorer,timed_endpoints,21894
tree_scorer,wire_length_um,323640
