VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_ports ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 100170 ) ;
ROW ROW_0 CoreSite 10080 84870 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 81090 N DO 375 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - near sg13g2_buf_2 + PLACED ( 20160 84870 ) FS ;
    - far sg13g2_buf_2 + PLACED ( 150240 84870 ) FS ;
    - first sg13g2_buf_2 + PLACED ( 60000 84870 ) FS ;
    - second sg13g2_buf_2 + PLACED ( 70080 84870 ) FS ;
    - gate sg13g2_buf_2 + PLACED ( 100320 81090 ) N ;
    - reader sg13g2_buf_2 + PLACED ( 105120 81090 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -140 -140 ) ( 140 140 )
        + PLACED ( 100080 100030 ) N ;
    - in_near + NET in_near + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -140 ) ( 140 140 )
        + PLACED ( 21600 100030 ) N ;
    - in_far + NET in_far + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -140 ) ( 140 140 )
        + PLACED ( 110400 100030 ) N ;
    - in_two + NET in_two + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -140 ) ( 140 140 )
        + PLACED ( 65280 100030 ) N ;
    - out_near + NET out_near + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -140 ) ( 140 140 )
        + PLACED ( 24000 100030 ) N ;
    - out_fed + NET out_fed + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -140 ) ( 140 140 )
        + PLACED ( 101760 100030 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( gate A ) ;
    - in_near ( PIN in_near ) ( near A ) ;
    - in_far ( PIN in_far ) ( far A ) ;
    - in_two ( PIN in_two ) ( first A ) ( second A ) ;
    - out_near ( PIN out_near ) ( near X ) ;
    - out_fed ( PIN out_fed ) ( gate X ) ( reader A ) ;
    - inner ( first X ) ( second X ) ;
END NETS
END DESIGN
