VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fmap_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_a SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_b SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_c SDFHx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_d SDFHx1_ASAP7_75t_L + PLACED ( 2000 1350 ) FS ;
    - u_e SDFHx1_ASAP7_75t_L + PLACED ( 4000 1350 ) FS ;
    - u_f SDFHx1_ASAP7_75t_L + PLACED ( 6000 1620 ) N ;
    - u_g SDFHx1_ASAP7_75t_L + PLACED ( 9000 1890 ) FS ;
END COMPONENTS
PINS 10 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 5004 0 ) N ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M7 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 10000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 3012 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 3108 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 3204 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 3300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 4012 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 4108 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 4204 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 4300 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 5000 1000 ) ( 7000 2000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 500 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 ) ;
END SPECIALNETS
NETS 12 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_a SI ) + USE SIGNAL ;
    - n_a ( u_a QN ) ( u_b SI ) + USE SIGNAL ;
    - n_b ( u_b QN ) ( u_c SI ) + USE SIGNAL ;
    - n_c ( u_c QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_d SI ) + USE SIGNAL ;
    - n_d ( u_d QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_e SI ) + USE SIGNAL ;
    - n_e ( u_e QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - n_f ( u_f QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( u_g D ) + USE SIGNAL ;
    - lane_clk ( PIN lane_clk ) ( u_a CLK ) ( u_b CLK ) ( u_c CLK ) ( u_d CLK ) ( u_e CLK ) ( u_f CLK ) ( u_g CLK ) + USE CLOCK ;
END NETS
END DESIGN
