VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmb_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - in_buffer0 BUFx2_ASAP7_75t_R ;
    - flop0 SDFHx1_ASAP7_75t_R ;
    - logic_buffer0 BUFx2_ASAP7_75t_R ;
    - hold_inverter0 INVx1_ASAP7_75t_R ;
    - flop1 SDFHx1_ASAP7_75t_R ;
    - flop2 SDFHx1_ASAP7_75t_R ;
    - flop3 SDFHx1_ASAP7_75t_R ;
    - flop4 SDFHx1_ASAP7_75t_R ;
    - flop5 SDFHx1_ASAP7_75t_R ;
    - out_buffer3 BUFx2_ASAP7_75t_R ;
END COMPONENTS
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk_core ( PIN clk_core ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK ) ( flop5 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( in_buffer0 A ) ;
    - chain0_in ( in_buffer0 Y ) ( flop0 SI ) ;
    - flop0_out ( flop0 QN ) ( logic_buffer0 A ) ( hold_inverter0 A ) ;
    - logic0 ( logic_buffer0 Y ) ( flop2 D ) ;
    - chain0_held ( hold_inverter0 Y ) ( flop1 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop2 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop2 QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop3 SI ) ;
    - flop3_out ( flop3 QN ) ( flop1 D ) ;
    - chain2_lost ( flop4 SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop4 QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop5 SI ) ;
    - flop5_out ( flop5 QN ) ( out_buffer3 A ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( out_buffer3 Y ) ;
END NETS
END DESIGN
