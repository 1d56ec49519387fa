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

# Violations of the routing rules on a routed design, routing nothing: laypnr's detailed_route -check_only
# It writes the report and prints the count, so the count is read back from the report.
proc count_route_violations {report} {
  file delete $report
  detailed_route -check_only -output_drc $report -verbose 0
  if {![file exists $report]} { error "routing check wrote no report" }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}
