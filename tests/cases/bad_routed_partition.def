VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sink_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58650 N DO 3660 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_flow_state.way0 fakeram_256x64 + FIXED ( 1080 1080 ) FN ;
    - u_flow_state.way1 fakeram_256x64 + FIXED ( 40000 1080 ) N ;
    - u_flow_state.way2 fakeram_256x64 + FIXED ( 100000 1080 ) FN ;
    - u_flow_state.way3 fakeram_256x64 + FIXED ( 140000 1080 ) S ;
    - u_int_aligner.strip_valid SDFHx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
    - u_rpt_out.rpt_valid SDFHx1_ASAP7_75t_R + PLACED ( 70000 30000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 60000 31080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 80000 30000 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_R + PLACED ( 90000 30000 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_R + PLACED ( 95000 30000 ) N ;
END COMPONENTS
PINS 4 ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 60000 ) S ;
    - strip_valid + NET strip_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 120000 0 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 90000 60000 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30000 ) E ;
END PINS
NETS 4 ;
    - hdr_valid ( PIN hdr_valid ) + USE SIGNAL ;
    - strip_valid ( PIN strip_valid ) ( u_int_aligner.strip_valid QN ) + USE SIGNAL ;
    - rpt_valid ( PIN rpt_valid ) ( u_rpt_out.rpt_valid QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_int_aligner.strip_valid CLK ) ( u_rpt_out.rpt_valid CLK ) + USE CLOCK ;
END NETS
END DESIGN
