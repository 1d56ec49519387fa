# expect: cell masters of the layout have no row in
# The cell capacitance table without the full adder that the small block places
$1 != "sky130_fd_sc_hd__fa_1" { print }
