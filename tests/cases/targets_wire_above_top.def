VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmb_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - load BUFx2_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - low_net ( driver A ) ( load A )
      + ROUTED M5 ( 1224 3000 ) ( 15264 * ) ;
    - high_net ( driver Y ) ( load Y )
      + ROUTED M6 ( 1224 5000 ) ( 10000 * )
      NEW M7 ( 10000 5000 ) ( * 9000 ) ;
END NETS
END DESIGN
