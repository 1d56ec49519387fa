# Two clock drivers: clock_free has a single mcon and via on its clkbuf_16 pin and a short met2 piece between its via and via2, with room for all; clock_blocked's mcon on a clkbuf_4 pin is hemmed in by met1 of clock_fence, a clock net that the step never takes out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ofe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 20000 ) ;
COMPONENTS 4 ;
    - u_root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 10000 5440 ) N ;
    - u_leaf sky130_fd_sc_hd__clkbuf_4 + PLACED ( 30000 5440 ) N ;
    - u_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 40000 5440 ) N ;
    - u_other sky130_fd_sc_hd__dfxtp_1 + PLACED ( 40000 10880 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 0 ) ( 70 500 ) + PLACED ( 10230 0 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 0 ) ( 70 500 ) + PLACED ( 20010 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_other CLK ) + USE CLOCK ;
    - clock_free ( u_root X ) ( u_leaf A ) + USE CLOCK
      + ROUTED li1 ( 18510 6630 ) L1M1_PR
      NEW met1 ( 18510 6630 ) M1M2_PR
      NEW met2 ( 18510 6630 ) ( * 6790 )
      NEW met2 ( 18510 6790 ) ( * 9500 ) M2M3_PR
      NEW met3 ( 18510 9500 ) ( 30600 * ) M2M3_PR
      NEW met2 ( 30600 9500 ) ( * 6440 ) M1M2_PR
      NEW met1 ( 30600 6440 ) L1M1_PR ;
    - clock_blocked ( u_leaf X ) ( u_flop CLK ) + USE CLOCK
      + ROUTED li1 ( 32450 6600 ) L1M1_PR
      NEW met1 ( 32450 6600 ) M1M2_PR
      NEW met2 ( 32450 6600 ) ( * 9500 ) M2M3_PR
      NEW met3 ( 32450 9500 ) ( 40265 * ) M2M3_PR
      NEW met2 ( 40265 9500 ) ( * 6740 ) M1M2_PR
      NEW met1 ( 40265 6740 ) L1M1_PR ;
    - clock_fence + USE CLOCK
      + ROUTED met1 ( 31450 6940 ) ( 33450 * )
      NEW met1 ( 31450 6260 ) ( 33450 * )
      NEW met1 ( 32080 6260 ) ( * 6940 )
      NEW met1 ( 32820 6260 ) ( * 6940 ) ;
END NETS
END DESIGN
