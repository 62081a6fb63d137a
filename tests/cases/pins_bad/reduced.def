# strip of 3%, u_bank1 moved, e_b on M4, n_b moved east past n_c, n_c left at the base edge, s_b moved, w_a dropped
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 48500 ) ;
COMPONENTS 3 ;
    - u_bank0 pfe_bank + FIXED ( 2000 2000 ) N ;
    - u_bank1 pfe_bank + FIXED ( 52000 2540 ) FN ;
    - u_cell INVx1_ASAP7_75t_R + PLACED ( 31000 40000 ) N ;
END COMPONENTS
PINS 7 ;
    - e_a + NET e_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 99965 30000 ) N ;
    - e_b + NET e_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -34 -16 ) ( 35 16 )
        + PLACED ( 99965 31000 ) N ;
    - n_a + NET n_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 40000 48465 ) N ;
    - n_b + NET n_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 45000 48465 ) N ;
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
        + PLACED ( 51128 34 ) N ;
END PINS
END DESIGN
