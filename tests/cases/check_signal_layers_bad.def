# test input of the project's signal-layer check: a signal net with a TopMetal2 wire and a port pin away from the bond pads
VERSION 5.8 ;
DESIGN baq_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2460000 2460000 ) ;
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 390000 105000 ) N ;
    - h_i[0] + NET h_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1000000 1000000 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core )
      + ROUTED Metal2 ( 400000 400000 ) ( 400000 500000 ) ;
    - net1 ( a X ) ( b A )
      + ROUTED TopMetal2 ( 500000 500000 ) ( 900000 * ) ;
END NETS
END DESIGN
