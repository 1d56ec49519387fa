# Input for scripts/check_floorplan.py that must fail: no routing obstructions over the keep-out,
# H0 20 um from the core edge, P1 turned R90 into P0, flow_valid on the north edge, chain 7 open.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ofe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3191020 2127040 ) ;
ROW ROW_0 unithd 4600 5440 N DO 6917 BY 1 STEP 460 0 ;
ROW ROW_777 unithd 4600 2118880 FS DO 5539 BY 1 STEP 460 0 ;
COMPONENTS 18 ;
    - u_history.u_sram_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 24860 1640460 ) FS ;
    - u_history.u_sram_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 808220 1640460 ) FS ;
    - u_history.u_sram_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 64860 1150560 ) N ;
    - u_history.u_sram_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 808220 1150560 ) N ;
    - u_cost.u_sram_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 511060 557160 ) FS ;
    - u_cost.u_sram_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1254420 557160 ) FS ;
    - u_cost.u_sram_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 511060 67260 ) N ;
    - u_cost.u_sram_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1254420 67260 ) N ;
    - u_prior.u_sram_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2443060 557160 ) FS ;
    - u_prior.u_sram_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2709620 67260 ) E ;
    - chain0_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 600000 5440 ) N ;
    - chain1_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 650000 5440 ) N ;
    - chain2_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 700000 5440 ) N ;
    - chain3_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 750000 5440 ) N ;
    - chain4_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 800000 5440 ) N ;
    - chain5_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 850000 5440 ) N ;
    - chain6_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 900000 5440 ) N ;
    - chain7_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 950000 5440 ) N ;
END COMPONENTS
PINS 19 ;
    - grid_valid + NET grid_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -70 -242 ) ( 70 243 )
        + PLACED ( 400 1000000 ) N ;
    - flow_valid + NET flow_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1500000 2126640 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 900000 242 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 600000 242 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 620000 242 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 650000 242 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 670000 242 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 700000 242 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 720000 242 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 750000 242 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 770000 242 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 800000 242 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 820000 242 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 850000 242 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 870000 242 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 900000 242 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 920000 242 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 950000 242 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 970000 242 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 2552816 1488836 ) ( 3191020 2127040 ) ;
END BLOCKAGES
NETS 15 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SCD ) + USE SIGNAL ;
    - chain0_q ( chain0_flop Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SCD ) + USE SIGNAL ;
    - chain1_q ( chain1_flop Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SCD ) + USE SIGNAL ;
    - chain2_q ( chain2_flop Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SCD ) + USE SIGNAL ;
    - chain3_q ( chain3_flop Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop SCD ) + USE SIGNAL ;
    - chain4_q ( chain4_flop Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop SCD ) + USE SIGNAL ;
    - chain5_q ( chain5_flop Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop SCD ) + USE SIGNAL ;
    - chain6_q ( chain6_flop Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop SCD ) + USE SIGNAL ;
END NETS
END DESIGN
