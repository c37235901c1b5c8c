VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmb_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - cell0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - cell1 INVx1_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - cell2 INVx1_ASAP7_75t_R + PLACED ( 324 0 ) N ;
    - cell3 INVx1_ASAP7_75t_R + PLACED ( 486 0 ) N ;
    - cell4 INVx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - cell5 INVx1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - cell6 INVx1_ASAP7_75t_R + PLACED ( 972 0 ) N ;
    - cell7 INVx1_ASAP7_75t_R + PLACED ( 1134 0 ) N ;
    - cell8 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - cell9 INVx1_ASAP7_75t_R + PLACED ( 162 270 ) FS ;
    - cell10 INVx1_ASAP7_75t_R + PLACED ( 324 270 ) FS ;
    - cell11 INVx1_ASAP7_75t_R + PLACED ( 486 270 ) FS ;
    - cell12 INVx1_ASAP7_75t_R + PLACED ( 648 270 ) FS ;
    - cell13 INVx1_ASAP7_75t_R + PLACED ( 810 270 ) FS ;
    - cell14 INVx1_ASAP7_75t_R + PLACED ( 972 270 ) FS ;
    - cell15 INVx1_ASAP7_75t_R + PLACED ( 1134 270 ) FS ;
END COMPONENTS
END DESIGN
