VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 3 ;
    - u_bank0 pfe_bank + FIXED ( 2000 2000 ) N ;
    - u_bank1 pfe_bank + FIXED ( 52000 2000 ) FN ;
    - u_cell INVx1_ASAP7_75t_R + PLACED ( 30000 40000 ) N ;
END COMPONENTS
PINS 8 ;
    - e_a + NET e_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 99965 30000 ) N ;
    - e_b + NET e_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 99965 31000 ) N ;
    - n_a + NET n_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 40000 49965 ) N ;
    - n_b + NET n_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 42000 49965 ) N ;
    - n_c + NET n_c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 44000 49965 ) N ;
    - s_a + NET s_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 50000 34 ) N ;
    - s_b + NET s_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 51000 34 ) N ;
    - w_a + NET w_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 30000 ) N ;
END PINS
END DESIGN
