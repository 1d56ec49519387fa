# Candidate A: met4 supply pins at the north and south edges, met5 straps 4.8 um, decap in every free site
set supply_pin_layers {met4 met5}
set met4_straps_to_edge 1
set strap_width_met5 4.8
set decap_target_pf 40000
