# Commands of laypnr's own that the layout scripts use, behind procs of the flow's own names.
# A flow on plain OpenROAD replaces this file. flow/common.tcl sources it from $LAYOUT_HOOKS.

# Layers of given nets: laypnr's set_net_routing
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Setup and hold repair on detailed routes, extracted with the given rules: laypnr's repair_routed_timing
proc repair_extracted_timing {setup_margin hold_margin rules route_options} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_options
}

# Standing clock trees evened out by skew alone on routed wires: laypnr's repair_clock_tree
proc balance_routed_clock {max_skew max_slew rounds rules route_options} {
  repair_clock_tree -max_skew $max_skew -max_slew $max_slew -no_timing -judge_by skew \
    -rounds $rounds -more_rounds -extract_args [list -ext_model_file $rules] -route_args $route_options
}
