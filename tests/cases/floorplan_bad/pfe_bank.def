VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfe_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 112320 86400 ) ;
ROW ROW_0 asap7sc7p5t 25380 59940 FS DO 1570 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 25380 60210 N DO 1570 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_mem0 fakeregfile_128x64 + FIXED ( 2160 2160 ) N ;
    - u_mem1 fakeregfile_128x64 + FIXED ( 14840 2160 ) FN ;
    - tap0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 30024 59940 ) FS ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 40014 59940 ) FS ;
    - flop1 SDFHx1_ASAP7_75t_SL + PLACED ( 42012 59940 ) FS ;
    - flop2 SDFHx1_ASAP7_75t_SL + PLACED ( 44010 59940 ) FS ;
    - flop3 SDFHx1_ASAP7_75t_R + PLACED ( 46008 59940 ) FS ;
    - plain0 DFFHQNx1_ASAP7_75t_R + PLACED ( 48006 59940 ) FS ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 24030 20250 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 56172 86365 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 56268 86365 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 56364 86365 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 56460 86365 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 56556 86365 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 56652 86365 ) N ;
    - lk_valid[0] + NET lk_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 56748 35 ) N ;
    - bid_valid[0] + NET bid_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + PLACED ( 56848 86365 ) N ;
    - rq_in_valid[0] + NET rq_in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 80028 ) N ;
    - rq_out_valid[0] + NET rq_out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 112285 79932 ) N ;
    - ld_in[0] + NET ld_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 112285 79788 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( plain0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - chain_0 ( flop0 QN ) ( flop1 SI ) + USE SIGNAL ;
    - chain_1 ( flop1 QN ) ( flop2 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop2 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop3 SI ) + USE SIGNAL ;
    - lk_valid[0] ( PIN lk_valid[0] ) ( buffer0 A ) + USE SIGNAL ;
    - rq_in_valid[0] ( PIN rq_in_valid[0] ) ( plain0 D ) + USE SIGNAL ;
    - bid_valid[0] ( PIN bid_valid[0] ) ( buffer0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
