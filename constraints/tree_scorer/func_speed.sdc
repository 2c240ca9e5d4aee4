# the 1.1 GHz speed grade
set ::core_clk_period 909
source constraints/tree_scorer/func.sdc
