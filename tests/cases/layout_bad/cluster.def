VERSION 5.8 ;
DESIGN score_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 93744 112080 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1696 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 110730 FS DO 1696 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_slvt_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- u_slvt_3 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
- u_rvt_0 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- u_rvt_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
