VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN score_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 24000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - u_drain.score_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - u_drain.score_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
    - u_window.tag_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) FS ;
    - u_window.tag_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) FS ;
    - u_lane.node_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u_lane.node_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - u_control.state_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
    - u_control.state_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
    - u_control.done_q SDFHx1_ASAP7_75t_R + PLACED ( 10800 1350 ) N ;
    - spare_g0_nand2 NAND2xp33_ASAP7_75t_R + PLACED ( 2160 1620 ) FS ;
    - spare_g0_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 2484 1620 ) FS ;
    - spare_g0_inv INVx1_ASAP7_75t_R + PLACED ( 2808 1620 ) FS ;
    - spare_g0_aoi22 AOI22xp33_ASAP7_75t_R + PLACED ( 3024 1620 ) FS ;
    - spare_g0_oai22 OAI22xp33_ASAP7_75t_R + PLACED ( 3402 1620 ) FS ;
    - spare_g0_xnor2 XNOR2xp5_ASAP7_75t_R + PLACED ( 3780 1620 ) FS ;
    - spare_g0_buf BUFx2_ASAP7_75t_R + PLACED ( 4320 1620 ) FS ;
    - spare_g0_flop SDFHx1_ASAP7_75t_R + PLACED ( 4644 1620 ) FS ;
    - spare_g0_tie TIELOx1_ASAP7_75t_R + PLACED ( 6048 1620 ) FS ;
    - spare_g1_nand2 NAND2xp33_ASAP7_75t_R + PLACED ( 10800 1890 ) N ;
    - spare_g1_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 11124 1890 ) N ;
    - spare_g1_inv INVx1_ASAP7_75t_R + PLACED ( 11448 1890 ) N ;
    - spare_g1_aoi22 AOI22xp33_ASAP7_75t_R + PLACED ( 11664 1890 ) N ;
    - spare_g1_oai22 OAI22xp33_ASAP7_75t_R + PLACED ( 12042 1890 ) N ;
    - spare_g1_xnor2 XNOR2xp5_ASAP7_75t_R + PLACED ( 12420 1890 ) N ;
    - spare_g1_buf BUFx2_ASAP7_75t_R + PLACED ( 12960 1890 ) N ;
    - spare_g1_flop SDFHx1_ASAP7_75t_R + PLACED ( 13284 1890 ) N ;
    - spare_g1_tie TIELOx1_ASAP7_75t_R + PLACED ( 14688 1890 ) N ;
END COMPONENTS
PINS 10 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 20000 12000 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 20000 12960 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 50 ) + PLACED ( 20000 2160 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 50 ) + PLACED ( 20000 3240 ) W ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 50 ) + PLACED ( 20000 4320 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 50 ) + PLACED ( 20000 5400 ) W ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 50 ) + PLACED ( 20000 6480 ) W ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 50 ) + PLACED ( 20000 7560 ) W ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 50 ) + PLACED ( 20000 8640 ) W ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 50 ) + PLACED ( 20000 9720 ) W ;
END PINS
NETS 17 ;
    - core_clk ( PIN core_clk ) ( u_drain.score_q\[0\] CLK ) ( u_drain.score_q\[1\] CLK )
      ( u_window.tag_q\[0\] CLK ) ( u_window.tag_q\[1\] CLK ) ( u_lane.node_q\[0\] CLK ) ( u_lane.node_q\[1\] CLK )
      ( u_control.state_q\[0\] CLK ) ( u_control.state_q\[1\] CLK ) ( u_control.done_q CLK )
      ( spare_g0_flop CLK ) ( spare_g1_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( u_drain.score_q\[0\] SE ) ( u_drain.score_q\[1\] SE ) ( u_window.tag_q\[0\] SE )
      ( u_window.tag_q\[1\] SE ) ( u_lane.node_q\[0\] SE ) ( u_lane.node_q\[1\] SE ) ( u_control.state_q\[0\] SE )
      ( u_control.state_q\[1\] SE ) ( u_control.done_q SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_drain.score_q\[0\] SI ) ;
    - chain0_0 ( u_drain.score_q\[0\] QN ) ( u_drain.score_q\[1\] SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_drain.score_q\[1\] QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_window.tag_q\[0\] SI ) ;
    - chain1_0 ( u_window.tag_q\[0\] QN ) ( u_window.tag_q\[1\] SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_window.tag_q\[1\] QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_lane.node_q\[0\] SI ) ;
    - chain2_0 ( u_lane.node_q\[0\] QN ) ( u_lane.node_q\[1\] SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_lane.node_q\[1\] QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_control.state_q\[0\] SI ) ;
    - chain3_0 ( u_control.state_q\[0\] QN ) ( u_control.state_q\[1\] SI ) ;
    - chain3_1 ( u_control.state_q\[1\] QN ) ( u_control.done_q SI ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_control.done_q QN ) ;
    - spare_g0_low ( spare_g0_tie L ) ( spare_g0_nand2 A ) ( spare_g0_nand2 B ) ( spare_g0_nor2 A ) ( spare_g0_nor2 B )
      ( spare_g0_inv A ) ( spare_g0_aoi22 A1 ) ( spare_g0_aoi22 A2 ) ( spare_g0_aoi22 B1 ) ( spare_g0_aoi22 B2 )
      ( spare_g0_oai22 A1 ) ( spare_g0_oai22 A2 ) ( spare_g0_oai22 B1 ) ( spare_g0_oai22 B2 ) ( spare_g0_xnor2 A )
      ( spare_g0_xnor2 B ) ( spare_g0_buf A ) ( spare_g0_flop D ) ( spare_g0_flop SI ) ( spare_g0_flop SE ) ;
    - spare_g1_low ( spare_g1_tie L ) ( spare_g1_nand2 A ) ( spare_g1_nand2 B ) ( spare_g1_nor2 A ) ( spare_g1_nor2 B )
      ( spare_g1_inv A ) ( spare_g1_aoi22 A1 ) ( spare_g1_aoi22 A2 ) ( spare_g1_aoi22 B1 ) ( spare_g1_aoi22 B2 )
      ( spare_g1_oai22 A1 ) ( spare_g1_oai22 A2 ) ( spare_g1_oai22 B1 ) ( spare_g1_oai22 B2 ) ( spare_g1_xnor2 A )
      ( spare_g1_xnor2 B ) ( spare_g1_buf A ) ( spare_g1_flop D ) ( spare_g1_flop SI ) ( spare_g1_flop SE ) ;
END NETS
END DESIGN
