# ----------------------------------------------------------------
# bad.def  Placed layout that breaks every floorplan rule
# ----------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1500000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1485540 N DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - gen_lane\[0\].u_lane.u_half0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 1269990 ) N ;
    - gen_lane\[1\].u_lane.u_half0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 745440 1269990 ) FS ;
    - gen_lane\[0\].u_lane.u_half1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 800000 ) FS ;
    - gen_lane\[1\].u_lane.u_half1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 745440 800000 ) FS ;
    - gen_lane\[2\].u_lane.u_half0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 578230 ) N ;
    - gen_lane\[2\].u_lane.u_half1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - chain_flop sg13g2_sdfrbpq_1 + PLACED ( 1500000 400000 ) N ;
    - gap_flop sg13g2_sdfrbpq_1 + PLACED ( 700320 1300000 ) N ;
END COMPONENTS
PINS 6 ;
    - cor_valid[0] + NET cor_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 1200000 ) N ;
    - cor_valid[1] + NET cor_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1999900 1100000 ) N ;
    - cor_valid[2] + NET cor_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 1300000 ) N ;
    - win_valid[0] + NET win_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 1000000 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 1500000 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 1510080 100 ) N ;
END PINS
NETS 6 ;
    - cor_valid[0] ( PIN cor_valid[0] ) ( chain_flop D ) ;
    - cor_valid[1] ( PIN cor_valid[1] ) ;
    - cor_valid[2] ( PIN cor_valid[2] ) ;
    - win_valid[0] ( PIN win_valid[0] ) ( gap_flop Q ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop Q ) ;
END NETS
END DESIGN
