VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER met3 WIDTH 600 SPACING 600
      + LAYER met4 WIDTH 600 SPACING 600
    ;
END NONDEFAULTRULES
COMPONENTS 7 ;
    - root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 20000 10880 ) N ;
    - middle_a sky130_fd_sc_hd__clkbuf_8 + PLACED ( 60000 10880 ) N ;
    - middle_b sky130_fd_sc_hd__clkbuf_8 + PLACED ( 60000 40800 ) N ;
    - leaf_a sky130_fd_sc_hd__clkbuf_4 + PLACED ( 100000 10880 ) N ;
    - leaf_b sky130_fd_sc_hd__clkbuf_4 + PLACED ( 100000 40800 ) N ;
    - flop_a sky130_fd_sc_hd__dfxtp_1 + PLACED ( 140000 10880 ) N ;
    - flop_b sky130_fd_sc_hd__dfxtp_1 + PLACED ( 140000 40800 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 21000 242 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 ( 21000 300 ) ( 21000 10000 ) ;
    - trunk_top ( root X ) ( middle_a A ) ( middle_b A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 ( 22000 12000 ) ( 61000 12000 )
      NEW met4 ( 22000 12000 ) ( 22000 42000 )
      NEW met3 ( 22000 42000 ) ( 61000 42000 ) ;
    - trunk_layer ( middle_a X ) ( leaf_a A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met2 ( 63000 14000 ) ( 101000 14000 ) ;
    - trunk_width ( middle_b X ) ( leaf_b A ) + USE CLOCK
      + ROUTED met3 ( 63000 44000 ) ( 101000 44000 ) ;
    - leaf_a_clock ( leaf_a X ) ( flop_a CLK ) + USE CLOCK
      + ROUTED met1 ( 103000 12000 ) ( 141000 12000 ) ;
    - leaf_b_clock ( leaf_b X ) ( flop_b CLK ) + USE CLOCK
      + ROUTED met1 ( 103000 42000 ) ( 141000 42000 ) ;
    - data ( flop_a Q ) ( flop_b D ) + USE SIGNAL
      + ROUTED met4 ( 22800 20000 ) ( 22800 30000 ) ;
END NETS
END DESIGN
