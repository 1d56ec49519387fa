# Lane registers where the layout of commit ea2753d placed the lanes, 600 to 1000 um west of the
# keep-out's south-west corner. The keep-out measure must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ofe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3431600 2287520 ) ;
COMPONENTS 8 ;
    - g_lane\[0\].u_lane.accumulator\[0\]\[0\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1760420 1049920 ) N ;
    - g_lane\[5\].u_lane.accumulator\[0\]\[1\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1963740 1686400 ) N ;
    - g_lane\[9\].u_lane.accumulator\[1\]\[4\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2125660 1419840 ) FS ;
    - g_lane\[17\].u_lane.accumulator\[1\]\[7\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1684980 1569440 ) N ;
    - g_lane\[24\].u_lane.accumulator\[0\]\[3\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2233300 1215840 ) FS ;
    - g_lane\[31\].u_lane.accumulator\[1\]\[9\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1753060 1539520 ) N ;
    - g_lane\[40\].u_lane.accumulator\[0\]\[11\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1563080 1689120 ) FS ;
    - u_window.win_data\[196\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1879100 1893120 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 2745280 1601200 ) ( 3431600 2287520 ) ;
END BLOCKAGES
END DESIGN
