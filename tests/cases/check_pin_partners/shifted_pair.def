VERSION 5.8 ;
DESIGN rinjani_pke_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 711936 201150 ) ;
PINS 4 ;
    - chain_in_valid + NET chain_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + FIXED ( 0 27948 ) N ;
    - chain_out_valid + NET chain_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + FIXED ( 711696 27948 ) N ;
    - ts_in[0] + NET ts_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -16 ) ( 240 16 )
        + FIXED ( 0 30000 ) N ;
    - ts_out[0] + NET ts_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -16 ) ( 240 16 )
        + FIXED ( 711696 30480 ) N ;
END PINS
END DESIGN
