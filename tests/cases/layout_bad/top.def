VERSION 5.8 ;
DESIGN tree_scorer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 330000 286000 ) ;
ROW ROW_0 asap7sc7p5t 100224 1080 N DO 2400 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_cluster_sw score_cluster + FIXED ( 6480 5952 ) N ;
- u_cluster_nw score_cluster + FIXED ( 6480 142080 ) N ;
- u_cluster_se score_cluster + FIXED ( 213246 4000 ) N ;
- u_cluster_ne score_cluster + FIXED ( 213246 136080 ) FN ;
- u_top_0 INVx1_ASAP7_75t_R + PLACED ( 110000 1080 ) N ;
- u_top_1 BUFx2_ASAP7_75t_R + PLACED ( 111080 1080 ) N ;
END COMPONENTS
END DESIGN
