# Bad case for the clock-path slew check: a weak clock buffer driving a heavy leaf net, and a heavy data net that must not be judged
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_leaf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;

COMPONENTS 4 ;
- root sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;
- gate sg13g2_slgcp_1 + PLACED ( 9600 3780 ) N ;
- reg0 sg13g2_dfrbpq_1 + PLACED ( 4800 11340 ) N ;
- reg1 sg13g2_dfrbpq_1 + PLACED ( 19200 11340 ) N ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
- d + NET d + DIRECTION INPUT + USE SIGNAL ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 9 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK ;
- clk_leaf ( root X ) ( reg0 CLK ) ( gate CLK ) + USE CLOCK ;
- gclk ( gate GCLK ) ( reg1 CLK ) + USE CLOCK ;
- enable ( PIN enable ) ( gate GATE ) + USE SIGNAL ;
- test_mode ( PIN test_mode ) ( gate SCE ) + USE SIGNAL ;
- rst_n ( PIN rst_n ) ( reg0 RESET_B ) ( reg1 RESET_B ) + USE SIGNAL ;
- d ( PIN d ) ( reg0 D ) + USE SIGNAL ;
- q0 ( reg0 Q ) ( reg1 D ) + USE SIGNAL ;
- q ( reg1 Q ) ( PIN q ) + USE SIGNAL ;
END NETS

END DESIGN
