VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cep_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1100000 800000 ) ;
ROW ROW_column CoreSite 240000 300000 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_channel CoreSite 4800 540000 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_part0 cep_part + FIXED ( 20160 600000 ) N ;
    - u_part1 cep_part + FIXED ( 20160 450000 ) FS ;
    - u_part2 cep_part + FIXED ( 20160 350000 ) N ;
    - u_regs.u_template.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 240000 731860 ) FS ;
    - u_stray sg13g2_buf_4 + PLACED ( 100000 540000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + PLACED ( 1060000 799900 ) N ;
    - line0_in_data[0] + NET line0_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 488000 ) N ;
    - pkt_in_tdata[0] + NET pkt_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + PLACED ( 1040000 799900 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ;
    - line0_in_data[0] ( PIN line0_in_data[0] ) ( u_part0 line_in_data[0] ) ;
    - pkt_in_tdata[0] ( PIN pkt_in_tdata[0] ) ( u_stray A ) ;
END NETS
END DESIGN
