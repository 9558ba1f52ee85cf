VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_unbuilt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 3 ;
    - first sg13g2_dfrbpq_1 + PLACED ( 10080 15120 ) N ;
    - second sg13g2_dfrbpq_1 + PLACED ( 25920 15120 ) N ;
    - third sg13g2_dfrbpq_1 + PLACED ( 41760 15120 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 30000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 20000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 20000 ) E ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 60000 20000 ) W ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( third CLK ) ;
    - rst_n ( PIN rst_n ) ( first RESET_B ) ( second RESET_B ) ( third RESET_B ) ;
    - d ( PIN d ) ( first D ) ;
    - first_q ( first Q ) ( second D ) ;
    - second_q ( second Q ) ( third D ) ;
    - q ( PIN q ) ( third Q ) ;
END NETS
END DESIGN
