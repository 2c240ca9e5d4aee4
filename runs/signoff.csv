name,figure,value
score_cluster,bench_tree_cycles,50.32
score_cluster,cell_area_um2,1999.78
score_cluster,core_area_um2,10064.2
score_cluster,die_area_um2,10506.8
score_cluster,excepted_endpoints,0
score_cluster,exceptions,2
score_cluster,hold_slack_ns,0.013758
score_cluster,period_ns,1
score_cluster,power_mw,110.19
score_cluster,setup_slack_ns,0.06313
score_cluster,synth_cells,10583
score_cluster,timed_endpoints,12276
score_cluster,wire_length_um,145964
score_cluster_compact,bench_tree_cycles,50.32
score_cluster_compact,cell_area_um2,2011.24
score_cluster_compact,core_area_um2,8726.07
score_cluster_compact,die_area_um2,9140.2
score_cluster_compact,excepted_endpoints,0
score_cluster_compact,exceptions,2
score_cluster_compact,hold_slack_ns,0.014366
score_cluster_compact,period_ns,1
score_cluster_compact,power_mw,110.064
score_cluster_compact,setup_slack_ns,0.086258
score_cluster_compact,synth_cells,10583
score_cluster_compact,timed_endpoints,12276
score_cluster_compact,wire_length_um,133755
score_cluster_large,bench_tree_cycles,50.32
score_cluster_large,cell_area_um2,1987.06
score_cluster_large,core_area_um2,10064.2
score_cluster_large,die_area_um2,10506.8
score_cluster_large,excepted_endpoints,0
score_cluster_large,exceptions,2
score_cluster_large,hold_slack_ns,0.012397
score_cluster_large,period_ns,1
score_cluster_large,power_mw,50.0785
score_cluster_large,setup_slack_ns,0.124696
score_cluster_large,synth_cells,10713
score_cluster_large,timed_endpoints,12344
score_cluster_large,wire_length_um,148591
score_cluster_power,bench_tree_cycles,50.32
score_cluster_power,cell_area_um2,1980.17
score_cluster_power,core_area_um2,10064.2
score_cluster_power,die_area_um2,10506.8
score_cluster_power,excepted_endpoints,0
score_cluster_power,exceptions,2
score_cluster_power,hold_slack_ns,0.01205
score_cluster_power,period_ns,1
score_cluster_power,power_mw,50.0076
score_cluster_power,setup_slack_ns,0.129777
score_cluster_power,synth_cells,10652
score_cluster_power,timed_endpoints,12332
score_cluster_power,wire_length_um,144194
score_cluster_spare,bench_tree_cycles,50.32
score_cluster_spare,cell_area_um2,2051.23
score_cluster_spare,core_area_um2,10064.2
score_cluster_spare,die_area_um2,10506.8
score_cluster_spare,excepted_endpoints,0
score_cluster_spare,exceptions,2
score_cluster_spare,hold_slack_ns,0.011738
score_cluster_spare,period_ns,1
score_cluster_spare,power_mw,110.389
score_cluster_spare,setup_slack_ns,0.059707
score_cluster_spare,synth_cells,10583
score_cluster_spare,timed_endpoints,12276
score_cluster_spare,wire_length_um,147837
score_cluster_speed,bench_tree_cycles,50.32
score_cluster_speed,cell_area_um2,1961.58
score_cluster_speed,core_area_um2,10064.2
score_cluster_speed,die_area_um2,10506.8
score_cluster_speed,excepted_endpoints,0
score_cluster_speed,exceptions,2
score_cluster_speed,hold_slack_ns,0.010037
score_cluster_speed,period_ns,0.909
score_cluster_speed,power_mw,120.997
score_cluster_speed,setup_slack_ns,0.090781
score_cluster_speed,synth_cells,10732
score_cluster_speed,timed_endpoints,12276
score_cluster_speed,wire_length_um,142627
tree_scorer,bench_tree_cycles,50.32
tree_scorer,cell_area_um2,3714.04
tree_scorer,core_area_um2,55566.3
tree_scorer,die_area_um2,82774.9
tree_scorer,excepted_endpoints,48
tree_scorer,exceptions,6
tree_scorer,hold_slack_ns,0.014997
tree_scorer,max_delays_ns,1
tree_scorer,period_ns,1
tree_scorer,power_mw,482.284
tree_scorer,setup_slack_ns,0.006839
tree_scorer,synth_cells,16373
tree_scorer,timed_endpoints,24196
tree_scorer,wire_length_um,342042
tree_scorer_compact,bench_tree_cycles,50.32
tree_scorer_compact,cell_area_um2,3726.18
tree_scorer_compact,core_area_um2,47947.2
tree_scorer_compact,die_area_um2,72729.9
tree_scorer_compact,excepted_endpoints,48
tree_scorer_compact,exceptions,6
tree_scorer_compact,hold_slack_ns,0.014866
tree_scorer_compact,max_delays_ns,1
tree_scorer_compact,period_ns,1
tree_scorer_compact,power_mw,481.599
tree_scorer_compact,setup_slack_ns,0.014046
tree_scorer_compact,synth_cells,16739
tree_scorer_compact,timed_endpoints,24580
tree_scorer_compact,wire_length_um,352555
tree_scorer_large,bench_tree_cycles,50.32
tree_scorer_large,cell_area_um2,4108.13
tree_scorer_large,core_area_um2,83328.2
tree_scorer_large,die_area_um2,110766
tree_scorer_large,excepted_endpoints,48
tree_scorer_large,exceptions,6
tree_scorer_large,hold_slack_ns,0.018093
tree_scorer_large,max_delays_ns,1
tree_scorer_large,period_ns,1
tree_scorer_large,power_mw,255.636
tree_scorer_large,setup_slack_ns,0.031224
tree_scorer_large,synth_cells,17093
tree_scorer_large,timed_endpoints,25112
tree_scorer_large,wire_length_um,411198
tree_scorer_power,bench_tree_cycles,50.32
tree_scorer_power,cell_area_um2,3883.34
tree_scorer_power,core_area_um2,55566.3
tree_scorer_power,die_area_um2,82774.9
tree_scorer_power,excepted_endpoints,48
tree_scorer_power,exceptions,6
tree_scorer_power,hold_slack_ns,0.019768
tree_scorer_power,max_delays_ns,1
tree_scorer_power,period_ns,1
tree_scorer_power,power_mw,237.668
tree_scorer_power,setup_slack_ns,0.033456
tree_scorer_power,synth_cells,17075
tree_scorer_power,timed_endpoints,24596
tree_scorer_power,wire_length_um,347121
tree_scorer_score_counters,bench_tree_cycles,50.32
tree_scorer_score_counters,cell_area_um2,3812.2
tree_scorer_score_counters,core_area_um2,55566.3
tree_scorer_score_counters,die_area_um2,82774.9
tree_scorer_score_counters,excepted_endpoints,48
tree_scorer_score_counters,exceptions,6
tree_scorer_score_counters,hold_slack_ns,0.008597
tree_scorer_score_counters,max_delays_ns,1
tree_scorer_score_counters,period_ns,1
tree_scorer_score_counters,power_mw,482.441
tree_scorer_score_counters,setup_slack_ns,0.006836
tree_scorer_score_counters,synth_cells,16716
tree_scorer_score_counters,timed_endpoints,24580
tree_scorer_score_counters,wire_length_um,350570
tree_scorer_spare,bench_tree_cycles,50.32
tree_scorer_spare,cell_area_um2,3941.85
tree_scorer_spare,core_area_um2,55566.3
tree_scorer_spare,die_area_um2,82774.9
tree_scorer_spare,excepted_endpoints,48
tree_scorer_spare,exceptions,6
tree_scorer_spare,hold_slack_ns,0.016742
tree_scorer_spare,max_delays_ns,1
tree_scorer_spare,period_ns,1
tree_scorer_spare,power_mw,483.34
tree_scorer_spare,setup_slack_ns,0.003998
tree_scorer_spare,synth_cells,16751
tree_scorer_spare,timed_endpoints,24580
tree_scorer_spare,wire_length_um,346722
tree_scorer_speed,bench_tree_cycles,50.32
tree_scorer_speed,cell_area_um2,3679.93
tree_scorer_speed,core_area_um2,55566.3
tree_scorer_speed,die_area_um2,82774.9
tree_scorer_speed,excepted_endpoints,48
tree_scorer_speed,exceptions,6
tree_scorer_speed,hold_slack_ns,0.003878
tree_scorer_speed,max_delays_ns,1.909
tree_scorer_speed,period_ns,0.909
tree_scorer_speed,power_mw,529.886
tree_scorer_speed,setup_slack_ns,0.022548
tree_scorer_speed,synth_cells,16808
tree_scorer_speed,timed_endpoints,24580
tree_scorer_speed,wire_length_um,347794
tree_scorer_write_dropped,bench_tree_cycles,50.32
tree_scorer_write_dropped,cell_area_um2,3941.85
tree_scorer_write_dropped,core_area_um2,55566.3
tree_scorer_write_dropped,die_area_um2,82774.9
tree_scorer_write_dropped,excepted_endpoints,48
tree_scorer_write_dropped,exceptions,6
tree_scorer_write_dropped,hold_slack_ns,0.016932
tree_scorer_write_dropped,max_delays_ns,1
tree_scorer_write_dropped,period_ns,1
tree_scorer_write_dropped,power_mw,483.346
tree_scorer_write_dropped,setup_slack_ns,-0.003888
tree_scorer_write_dropped,synth_cells,16740
tree_scorer_write_dropped,timed_endpoints,24584
tree_scorer_write_dropped,wire_length_um,349028
