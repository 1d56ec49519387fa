# Candidate C: B with the lanes' band 500 um, the cost unit's arm 150 um and 0.6 ns of setup margin in repair
set supply_pin_layers {met4 met5}
set met4_straps_to_edge 1
set decap_target_pf 40000
set strap_width_met5 8.0
set lane_band 500.0
set cost_band 150.0
set setup_margin 0.6
set routed_hold_margin 0.1
