VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sink_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 78650 N DO 3290 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_flow_state.way0 fakeram_256x64 + FIXED ( 1080 1080 ) FN ;
    - u_flow_state.way1 fakeram_256x64 + FIXED ( 27800 1080 ) N ;
    - u_flow_state.way2 fakeram_256x64 + FIXED ( 100000 1080 ) S ;
    - u_flow_state.way3 fakeram_256x64 + PLACED ( 140000 20000 ) N ;
    - u_int_aligner.stage1_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
    - u_rpt_out.count SDFHx1_ASAP7_75t_R + PLACED ( 70000 30000 ) N ;
    - u_flow_state.hold AND2x2_ASAP7_75t_R + PLACED ( 18500 10000 ) N ;
    - u_flow_state.gate ICGx1_ASAP7_75t_R + PLACED ( 80000 30000 ) N ;
END COMPONENTS
PINS 4 ;
    - hdr_data[0] + NET hdr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 0 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150000 80000 ) S ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -16 ) ( 16 16 )
        + PLACED ( 90000 80000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 90000 0 ) N ;
END PINS
NETS 4 ;
    - hdr_data[0] ( PIN hdr_data[0] ) ( u_int_aligner.stage1_valid D ) + USE SIGNAL ;
    - hdr_valid ( PIN hdr_valid ) ( u_flow_state.hold A ) + USE SIGNAL ;
    - rpt_valid ( PIN rpt_valid ) ( u_int_aligner.stage1_valid QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
