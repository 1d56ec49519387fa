# Candidate B: A with met5 straps 8.0 um
set supply_pin_layers {met4 met5}
set met4_straps_to_edge 1
set decap_target_pf 40000
set strap_width_met5 8.0
