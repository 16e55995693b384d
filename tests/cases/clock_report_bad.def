# ------------------------------------------------------------------
# clock_report_bad.def
# Registers on the clock and an SRAM clock pin left open
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sprt_verifier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- nf_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 100000 150000 ) N ;
- u_data.first sg13g2_dfrbpq_1 + PLACED ( 200000 11340 ) N ;
- u_data.second sg13g2_dfrbpq_1 + PLACED ( 250000 11340 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 300000 100 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( u_data.first CLK ) ( u_data.second CLK ) ;
- data ( u_data.first Q ) ( u_data.second D ) ;
END NETS
END DESIGN
