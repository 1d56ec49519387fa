# Two spare groups as tests/cases/spare_settings.tcl asks, beside registers of the placed layout of
# release 1.0, with spare_001_nand2_1 used as logic: its output drives a register. The spare cell rule
# must fail on the output alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ofe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3431600 2287520 ) ;
COMPONENTS 11 ;
    - spare_000_nand2_0 sky130_fd_sc_hd__nand2_2 + SOURCE DIST + PLACED ( 1380040 81600 ) N ;
    - spare_000_nand2_1 sky130_fd_sc_hd__nand2_2 + SOURCE DIST + PLACED ( 1382340 81600 ) N ;
    - spare_000_flop_0 sky130_fd_sc_hd__sdfrtp_2 + SOURCE DIST + PLACED ( 1384640 81600 ) N ;
    - spare_000_tie_0 sky130_fd_sc_hd__conb_1 + SOURCE DIST + PLACED ( 1396600 81600 ) N ;
    - spare_001_nand2_0 sky130_fd_sc_hd__nand2_2 + SOURCE DIST + PLACED ( 1760020 767040 ) N ;
    - spare_001_nand2_1 sky130_fd_sc_hd__nand2_2 + SOURCE DIST + PLACED ( 1762320 767040 ) N ;
    - spare_001_flop_0 sky130_fd_sc_hd__sdfrtp_2 + SOURCE DIST + PLACED ( 1764620 767040 ) N ;
    - spare_001_tie_0 sky130_fd_sc_hd__conb_1 + SOURCE DIST + PLACED ( 1776580 767040 ) N ;
    - u_apb.frame_count\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1399320 70720 ) N ;
    - u_apb.core_active_seen$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1424160 73440 ) FS ;
    - u_smoother.line\[100\]\[6\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1789860 761600 ) FN ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 4 ;
    - spare_000_low ( spare_000_tie_0 LO ) ( spare_000_nand2_0 A ) ( spare_000_nand2_0 B )
      ( spare_000_nand2_1 A ) ( spare_000_nand2_1 B ) ( spare_000_flop_0 D ) ( spare_000_flop_0 RESET_B )
      ( spare_000_flop_0 SCD ) ( spare_000_flop_0 SCE ) + USE SIGNAL ;
    - spare_001_low ( spare_001_tie_0 LO ) ( spare_001_nand2_0 A ) ( spare_001_nand2_0 B )
      ( spare_001_nand2_1 A ) ( spare_001_nand2_1 B ) ( spare_001_flop_0 D ) ( spare_001_flop_0 RESET_B )
      ( spare_001_flop_0 SCD ) ( spare_001_flop_0 SCE ) + USE SIGNAL ;
    - eco_line_fix ( spare_001_nand2_1 Y ) ( u_smoother.line\[100\]\[6\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_apb.frame_count\[0\]$_DFF_PP0_ CLK ) ( u_apb.core_active_seen$_DFF_PP0_ CLK ) ( u_smoother.line\[100\]\[6\]$_DFF_P_ CLK )
      ( spare_000_flop_0 CLK ) ( spare_001_flop_0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
