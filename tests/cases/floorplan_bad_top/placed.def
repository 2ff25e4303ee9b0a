VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cep_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 300 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_line0_in_buffer sg13g2_buf_4 + PLACED ( 10080 3780 ) N ;
    - u_line0_in_register sg13g2_dfrbpq_1 + PLACED ( 20160 3780 ) N ;
    - u_line0_out_buffer sg13g2_buf_4 + PLACED ( 40320 3780 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100000 99900 ) N ;
    - line0_in_data[0] + NET line0_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 50000 ) N ;
    - line0_out_data[0] + NET line0_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 40000 ) N ;
    - line0_out_req + NET line0_out_req + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 30000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_line0_in_register CLK ) ;
    - line0_in_data[0] ( PIN line0_in_data[0] ) ( u_line0_in_buffer A ) ;
    - buffered ( u_line0_in_buffer X ) ( u_line0_in_register D ) ;
    - line0_out_req ( PIN line0_out_req ) ( u_line0_out_buffer A ) ;
    - line0_out_data[0] ( u_line0_out_buffer X ) ( PIN line0_out_data[0] ) ;
END NETS
END DESIGN
