# The kit's Liberty with dfxtp_1's Q given as the complement of its stored value
/cell ("sky130_fd_sc_hd__dfxtp_1")/,/cell ("sky130_fd_sc_hd__dfxtp_2")/ s/function : "IQ";/function : "IQ_N";/
