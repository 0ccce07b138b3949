VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcm_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1750000 700000 ) ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
END NETS
END DESIGN
