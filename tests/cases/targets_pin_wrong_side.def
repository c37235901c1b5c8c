VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmb_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 4 ;
    - phy_rx_data[0] + NET phy_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 3000 19904 ) N ;
    - phy_tx_data[0] + NET phy_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 15000 96 ) N ;
    - phy_clk + NET phy_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 10000 96 ) N ;
    - req_valid + NET req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 8000 19904 ) N ;
END PINS
NETS 4 ;
    - phy_rx_data[0] ( PIN phy_rx_data[0] ) ;
    - phy_tx_data[0] ( PIN phy_tx_data[0] ) ;
    - phy_clk ( PIN phy_clk ) ;
    - req_valid ( PIN req_valid ) ;
END NETS
END DESIGN
