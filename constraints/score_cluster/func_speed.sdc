# the 1.1 GHz speed grade
set ::core_clk_period 909
source constraints/score_cluster/func.sdc
