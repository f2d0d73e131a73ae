VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN int_sink ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 0 ) ( 100000 60000 ) ( 30000 60000 ) ( 30000 40000 ) ( 0 40000 ) ;
COMPONENTS 5 ;
    - u_pipe0 sink_pipe + FIXED ( 32000 42000 ) N ;
    - u_pipe1 sink_pipe + FIXED ( 65000 42000 ) FS ;
    - u_pipe2 sink_pipe + FIXED ( 2000 2000 ) N ;
    - u_pipe3 sink_pipe + FIXED ( 55000 2000 ) N ;
    - u_rewrite_buffer BUFx2_ASAP7_75t_R + PLACED ( 5000 45000 ) N ;
END COMPONENTS
PINS 4 ;
    - hdr0_valid + NET hdr0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20000 ) E ;
    - strip0_valid + NET strip0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 60000 ) S ;
    - rpt_tvalid + NET rpt_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 70000 60000 ) S ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 90000 0 ) N ;
END PINS
NETS 4 ;
    - hdr0_valid ( PIN hdr0_valid ) + USE SIGNAL ;
    - strip0_valid ( PIN strip0_valid ) + USE SIGNAL ;
    - rpt_tvalid ( PIN rpt_tvalid ) + USE SIGNAL ;
    - debug_out ( PIN debug_out ) + USE SIGNAL ;
END NETS
END DESIGN
