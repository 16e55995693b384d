# ------------------------------------------------------------------
# floorplan_bad.def
# Floorplan that breaks the plan on every count
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sprt_verifier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 700000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 530000 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- rec_bank0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 100000 560000 ) FS ;
- nf_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 300000 300000 ) N ;
- u_sync.stage1_q sg13g2_sdfrbpq_1 + PLACED ( 200000 11340 ) N ;
- u_data.q sg13g2_sdfrbpq_1 + PLACED ( 250000 11340 ) N ;
END COMPONENTS
PINS 5 ;
- smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 999900 350000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER TopMetal1 ( -100 -100 ) ( 100 100 ) + PLACED ( 500000 699900 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 520000 100 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 540000 100 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 560000 100 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD )
  + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 600000 ) ( 1000000 600000 )
  + USE POWER ;
END SPECIALNETS
NETS 4 ;
- scan_en ( PIN scan_en ) ( u_data.q SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_data.q SCD ) ;
- chain_0_1 ( u_data.q Q ) ( u_sync.stage1_q SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_sync.stage1_q Q ) ;
END NETS
END DESIGN
