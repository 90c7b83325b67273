VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lmb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 338256 86724 ) ;
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 169116 86604 ) N ;
    - link_tx_valid + NET link_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 250020 120 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - link_tx_valid ( PIN link_tx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
