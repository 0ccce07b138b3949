VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN horst_fcm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7140000 1080000 ) ;
COMPONENTS 2 ;
    - u_part0 fcm_partition + FIXED ( 24960 41580 ) N ;
    - u_part1 fcm_partition + FIXED ( 1804800 41580 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
BLOCKAGES 2 ;
    - LAYER TopMetal2 RECT ( 0 810000 ) ( 892500 1080000 ) ;
    - PLACEMENT RECT ( 0 810000 ) ( 892500 1080000 ) ;
END BLOCKAGES
NETS 1 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
END NETS
END DESIGN
