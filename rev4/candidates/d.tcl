# Candidate D: B with met5 straps 11.2 um and the lanes' band 500 um
set supply_pin_layers {met4 met5}
set met4_straps_to_edge 1
set decap_target_pf 40000
set strap_width_met5 11.2
set lane_band 500.0
set routed_hold_margin 0.1
