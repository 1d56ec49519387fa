# Read registers of P0 from the placed layout of release 1.0, with rd_data[11] moved 250 um east of
# its place and rd_data[4] fed through a gate. The read register rule must fail on both.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ofe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3431600 2287520 ) ;
COMPONENTS 7 ;
    - u_prior.u_sram_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 64860 605460 ) FS ;
    - u_prior.u_sram_0.rd_data\[3\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_2 + PLACED ( 320620 595680 ) FS ;
    - u_prior.u_sram_0.rd_data\[4\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 336260 590240 ) FS ;
    - u_prior.u_sram_0.rd_data\[9\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 336260 598400 ) N ;
    - u_prior.u_sram_0.rd_data\[11\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 594540 595680 ) FS ;
    - rebuffer6783 sky130_fd_sc_hd__buf_1 + SOURCE TIMING + PLACED ( 265420 598400 ) N ;
    - read_gate sky130_fd_sc_hd__and2_1 + PLACED ( 277840 592960 ) N ;
END COMPONENTS
NETS 7 ;
    - _00548_ ( u_prior.u_sram_0.u_macro dout1[3] ) ( rebuffer6783 A ) + USE SIGNAL ;
    - net6783 ( rebuffer6783 X ) ( u_prior.u_sram_0.rd_data\[3\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00549_ ( u_prior.u_sram_0.u_macro dout1[4] ) ( read_gate A ) + USE SIGNAL ;
    - read_gate_out ( read_gate X ) ( u_prior.u_sram_0.rd_data\[4\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00554_ ( u_prior.u_sram_0.u_macro dout1[9] ) ( u_prior.u_sram_0.rd_data\[9\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00556_ ( u_prior.u_sram_0.u_macro dout1[11] ) ( u_prior.u_sram_0.rd_data\[11\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00557_ ( u_prior.u_sram_0.u_macro dout1[12] ) + USE SIGNAL ;
END NETS
END DESIGN
