VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cep_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2040000 657720 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 4230 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 4800 306180 FS DO 4230 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 4800 650160 N DO 4230 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_jb0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 144960 461160 ) FS ;
    - u_jb1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 144960 3780 ) FS ;
    - u_jb2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1050240 461160 ) N ;
    - u_tx.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 800160 3780 ) FS ;
    - first RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1000000 250000 ) N ;
    - u_sync.meta sg13g2_sdfrbpq_1 + PLACED ( 1100160 453600 ) N ;
    - held sg13g2_dfrbpq_1 + PLACED ( 1200000 310000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2039900 100800 ) N ;
    - line_in_data[0] + NET line_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2039900 330120 ) N ;
    - egr_valid + NET egr_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER TopMetal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 330120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2039900 340200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2039900 320040 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( held VDD ) + USE POWER ;
    - VSS ( u_sync.meta VSS ) ( held VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_sync.meta CLK ) ( held CLK ) ;
    - line_in_data[0] ( PIN line_in_data[0] ) ( u_sync.meta D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( held D ) ( u_sync.meta SCD ) ;
    - egr_valid ( held Q ) ( PIN egr_valid ) ;
    - scan_out[0] ( u_sync.meta Q ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
