VERSION 5.8 ;
DESIGN gien_prs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
    - a INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - b NAND2xp33_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
    - c INVx1_ASAP7_75t_R + PLACED ( 3080 1080 ) N ;
    - d INVx1_ASAP7_75t_L + PLACED ( 4080 1080 ) N ;
END COMPONENTS
END DESIGN
