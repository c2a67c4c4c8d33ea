VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN riesa_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 360 BY 1 STEP 54 0 ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -180 -12 ) ( 180 12 )
        + PLACED ( 180 10800 ) N ;
    - in_sof + NET in_sof + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -180 ) ( 12 180 )
        + PLACED ( 5004 180 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -180 ) ( 12 180 )
        + PLACED ( 5052 21420 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -180 ) ( 12 180 )
        + PLACED ( 9996 21420 ) N ;
END PINS
END DESIGN
