VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gien_prs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - wide fakeram_256x128 + FIXED ( 40000 1080 ) FS ;
    - intruder INVx1_ASAP7_75t_R + PLACED ( 38500 1350 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) FS ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 90000 1080 ) FS ;
END COMPONENTS
PINS 2 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -12 ) ( 12 12 )
        + FIXED ( 50000 100000 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 10000 0 ) N ;
END PINS
END DESIGN
