VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1109280 1345680 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 2291 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 1338120 N DO 2291 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_inq.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 1204930 ) FS ;
    - u_outq.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 3780 ) FS ;
    - u_lane0.u_table.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 4800 800000 ) N ;
    - u_lane1.u_table.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 40000 500000 ) N ;
    - u_lane0.state_reg sg13g2_dfrbpq_1 + PLACED ( 300000 780000 ) N ;
    - u_lane1.next_state sg13g2_nand2_1 + PLACED ( 400000 560000 ) N ;
    - u_egress.valid_q sg13g2_sdfrbpq_1 + PLACED ( 900000 300000 ) N ;
    - u_egress.last_q sg13g2_sdfrbpq_1 + PLACED ( 1090000 1150000 ) N ;
END COMPONENTS
PINS 7 ;
    - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1108780 1300000 ) N ;
    - egr_valid + NET egr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1108780 1200000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 672000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1108780 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1108780 1160000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1108780 1140000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -669280 ) ( 2000 669280 )
        + PLACED ( 600000 672840 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal2 2000 + SHAPE STRIPE ( 600000 3560 ) ( 600000 1342120 ) ;
    - VSS + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 ) ( 1104480 3780 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_egress.last_q SCD ) + USE SIGNAL ;
    - last_q ( u_egress.last_q Q ) ( u_egress.valid_q SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_egress.valid_q Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_egress.last_q SCE ) ( u_egress.valid_q SCE ) + USE SIGNAL ;
END NETS
END DESIGN
