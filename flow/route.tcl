# Global route, timing repair on its wires, antenna repair, detailed route and fill

source flow/common.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_DIR)/8_cts.odb

set report_dir [file dirname $stage_dir]/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_placement_padding -masters $tie_master -left 1 -right 1

# Global route
# Without -allow_congestion the router stops the stage on any overflow that it cannot remove.
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Limits on the global routes
# The trees of scan_en and test_mode are repaired with both free to switch, because the constraints
# hold them constant and the timer then gives them no slew. The constraints are read again after.
estimate_parasitics -global_routing
release_test_controls
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
read_constraints

# Timing repair on the global routes, setup at ss and hold at ff
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose -report_file_name $stage_dir/route_placement_faults.rpt
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose -report_file_name $stage_dir/route_placement_faults.rpt

# Detailed route on met1 to met4
# Clock trunks are routed first and give way last. Routed among the rest, the router narrowed
# some of them to the default width where the channels between the SRAMs are tight.
set trunks {}
dict for {name kinds} [clock_tree_nets] {
  if {[lindex $kinds 0] eq "trunk"} { lappend trunks $name }
}
set route_options [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -first_nets $trunks]
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$route_options

# Timing repair on the extracted wires, for hold at ff above all, which the estimates overrated
repair_routed_timing -setup_margin 0 -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args $route_options

# Fill and supplies of the new cells
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $stage_dir/route_placement_faults.rpt

# Antenna check on the detailed routes
check_antennas -report_file $report_dir/route_antennas.rpt

# The database and DEF are written before any extraction, which drops the router's patches
save_stage 9_route
write_verilog $stage_dir/9_route.v
