# Spare settings for the two spare cell cases: two groups of four cells
set spare_cells {
  nand2 sky130_fd_sc_hd__nand2_2   2
  flop  sky130_fd_sc_hd__sdfrtp_2  1
  tie   sky130_fd_sc_hd__conb_1    1
}
set spare_groups 2
set spare_distance 250
