VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tree_scorer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 329994 286200 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 6071 BY 1 STEP 54 0 ;
ROW ROW_526 asap7sc7p5t 163620 143100 N DO 55 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - u_cluster_sw score_cluster + FIXED ( 6480 5940 ) N ;
    - u_cluster_nw score_cluster + FIXED ( 6480 153090 ) N ;
    - u_cluster_se score_cluster + FIXED ( 221508 10800 ) FN ;
    - u_cluster_ne score_cluster + FIXED ( 221508 144000 ) FN ;
    - u_store_0 fakeram7_2048x39 + FIXED ( 112482 59670 ) FN ;
    - u_store_1 fakeram7_2048x39 + FIXED ( 140832 59670 ) N ;
    - u_store_2 fakeram7_2048x39 + FIXED ( 168858 59670 ) FN ;
    - u_store_3 fakeram7_2048x39 + FIXED ( 197154 59670 ) N ;
    - u_register_port.ecc_double_q SDFHx1_ASAP7_75t_R + PLACED ( 120000 2160 ) N ;
    - u_register_port.step_bound_q SDFHx1_ASAP7_75t_R + PLACED ( 121620 2160 ) N ;
    - u_register_slice.rdata_q\[12\] SDFHx1_ASAP7_75t_R + PLACED ( 123240 2160 ) N ;
    - u_register_slice.rdata_q\[13\] SDFHx1_ASAP7_75t_R + PLACED ( 124860 2160 ) N ;
    - u_register_port.word_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 126480 2160 ) N ;
    - u_register_port.word_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 128100 2160 ) N ;
    - u_register_port.idle_q SDFHx1_ASAP7_75t_R + PLACED ( 129720 2160 ) N ;
    - u_reset_sync.meta_q DFFASRHQNx1_ASAP7_75t_R + PLACED ( 140000 2160 ) N ;
    - u_reset_sync.sync_q DFFASRHQNx1_ASAP7_75t_R + PLACED ( 142160 2160 ) N ;
    - spare_t0_nand2 NAND2xp33_ASAP7_75t_R + PLACED ( 150000 2160 ) N ;
    - spare_t0_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 151620 2160 ) N ;
    - spare_t0_inv INVx1_ASAP7_75t_R + PLACED ( 153240 2160 ) N ;
    - spare_t0_aoi22 AOI22xp33_ASAP7_75t_R + PLACED ( 154860 2160 ) N ;
    - spare_t0_oai22 OAI22xp33_ASAP7_75t_R + PLACED ( 156480 2160 ) N ;
    - spare_t0_xnor2 XNOR2xp5_ASAP7_75t_R + PLACED ( 158100 2160 ) N ;
    - spare_t0_buf BUFx2_ASAP7_75t_R + PLACED ( 159720 2160 ) N ;
    - spare_t0_flop SDFHx1_ASAP7_75t_R + PLACED ( 161340 2160 ) N ;
    - spare_t0_tie TIELOx1_ASAP7_75t_R + PLACED ( 162960 2160 ) N ;
    - spare_t1_nand2 NAND2xp33_ASAP7_75t_R + PLACED ( 170000 2430 ) FS ;
    - spare_t1_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 171620 2430 ) FS ;
    - spare_t1_inv INVx1_ASAP7_75t_R + PLACED ( 173240 2430 ) FS ;
    - spare_t1_aoi22 AOI22xp33_ASAP7_75t_R + PLACED ( 174860 2430 ) FS ;
    - spare_t1_oai22 OAI22xp33_ASAP7_75t_R + PLACED ( 176480 2430 ) FS ;
    - spare_t1_xnor2 XNOR2xp5_ASAP7_75t_R + PLACED ( 178100 2430 ) FS ;
    - spare_t1_buf BUFx2_ASAP7_75t_R + PLACED ( 179720 2430 ) FS ;
    - spare_t1_flop SDFHx1_ASAP7_75t_R + PLACED ( 181340 2430 ) FS ;
    - spare_t1_tie TIELOx1_ASAP7_75t_R + PLACED ( 182960 2430 ) FS ;
END COMPONENTS
PINS 46 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 3000 0 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 4000 0 ) N ;
    - s_model_tvalid + NET s_model_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 50 ) + PLACED ( 0 140000 ) N ;
    - s_model_tdata[0] + NET s_model_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 50 ) + PLACED ( 0 142000 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 50 ) + PLACED ( 0 141000 ) N ;
    - m_score_tvalid + NET m_score_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 160000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 110000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 140000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 111000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 141000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 112000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 142000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 113000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 143000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 114000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 144000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 115000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 145000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 116000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 146000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 117000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 147000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 118000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 148000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 119000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 149000 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 120000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 150000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 121000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 151000 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 122000 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 152000 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 123000 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 153000 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 124000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 154000 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 125000 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 155000 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 126000 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 156000 0 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 127000 0 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 157000 0 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 128000 0 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 158000 0 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 129000 0 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 159000 0 ) N ;
END PINS
NETS 48 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_cluster_sw scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_cluster_sw scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_cluster_sw scan_in[1] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_cluster_sw scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_cluster_sw scan_in[2] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_cluster_sw scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_cluster_sw scan_in[3] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_cluster_sw scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_cluster_nw scan_in[0] ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_cluster_nw scan_out[0] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_cluster_nw scan_in[1] ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_cluster_nw scan_out[1] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_cluster_nw scan_in[2] ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_cluster_nw scan_out[2] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_cluster_nw scan_in[3] ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_cluster_nw scan_out[3] ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_cluster_se scan_in[0] ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_cluster_se scan_out[0] ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_cluster_se scan_in[1] ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_cluster_se scan_out[1] ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_cluster_se scan_in[2] ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_cluster_se scan_out[2] ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_cluster_se scan_in[3] ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_cluster_se scan_out[3] ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_cluster_ne scan_in[0] ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_cluster_ne scan_out[0] ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_cluster_ne scan_in[1] ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_cluster_ne scan_out[1] ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_cluster_ne scan_in[2] ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_cluster_ne scan_out[2] ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_cluster_ne scan_in[3] ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_cluster_ne scan_out[3] ) ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_register_port.ecc_double_q SI ) ;
    - chain16_0 ( u_register_port.ecc_double_q QN ) ( u_register_port.step_bound_q SI ) ( spare_t0_nand2 A ) ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_register_port.step_bound_q QN ) ( spare_t0_nand2 B ) ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_register_slice.rdata_q\[12\] SI ) ;
    - chain17_0 ( u_register_slice.rdata_q\[12\] QN ) ( spare_t0_flop SI ) ;
    - scan_out[17] ( PIN scan_out[17] ) ( spare_t0_flop QN ) ( u_register_slice.rdata_q\[12\] D ) ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_register_slice.rdata_q\[13\] SI ) ;
    - chain18_0 ( u_register_slice.rdata_q\[13\] QN ) ( u_register_port.word_q\[0\] SI ) ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_register_port.word_q\[0\] QN ) ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_register_port.word_q\[1\] SI ) ;
    - chain19_0 ( u_register_port.word_q\[1\] QN ) ( u_register_port.idle_q SI ) ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_register_port.idle_q QN ) ;
    - core_clk ( PIN core_clk ) ( u_register_port.ecc_double_q CLK ) ( u_register_port.step_bound_q CLK )
      ( u_register_slice.rdata_q\[12\] CLK ) ( u_register_slice.rdata_q\[13\] CLK ) ( u_register_port.word_q\[0\] CLK )
      ( u_register_port.word_q\[1\] CLK ) ( u_register_port.idle_q CLK )
      ( u_reset_sync.meta_q CLK ) ( u_reset_sync.sync_q CLK ) ( spare_t0_flop CLK ) ( spare_t1_flop CLK ) ;
    - spare_t0_low ( spare_t0_tie L ) ( spare_t0_nor2 A ) ( spare_t0_nor2 B ) ( spare_t0_inv A )
      ( spare_t0_aoi22 A1 ) ( spare_t0_aoi22 A2 ) ( spare_t0_aoi22 B1 ) ( spare_t0_aoi22 B2 ) ( spare_t0_oai22 A1 )
      ( spare_t0_oai22 A2 ) ( spare_t0_oai22 B1 ) ( spare_t0_oai22 B2 ) ( spare_t0_xnor2 A ) ( spare_t0_xnor2 B )
      ( spare_t0_buf A ) ;
    - write_dropped_next ( spare_t0_nand2 Y ) ( spare_t0_flop D ) ;
    - spare_t1_low ( spare_t1_tie L ) ( spare_t1_nand2 A ) ( spare_t1_nand2 B ) ( spare_t1_nor2 A ) ( spare_t1_nor2 B )
      ( spare_t1_inv A ) ( spare_t1_aoi22 A1 ) ( spare_t1_aoi22 A2 ) ( spare_t1_aoi22 B1 ) ( spare_t1_aoi22 B2 )
      ( spare_t1_oai22 A1 ) ( spare_t1_oai22 A2 ) ( spare_t1_oai22 B1 ) ( spare_t1_oai22 B2 ) ( spare_t1_xnor2 A )
      ( spare_t1_xnor2 B ) ( spare_t1_buf A ) ( spare_t1_flop D ) ( spare_t1_flop SI ) ( spare_t1_flop SE ) ;
END NETS
END DESIGN
