# Port buffers, design repair and timing repair at placement, in every mode at both corners

source flow/common.tcl
source flow/test_trees.tcl
load_design $::env(STAGE_DIR)/5_stitch.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
estimate_parasitics -placement

# Port buffers and planned trees
# buffer_ports passes over inputs under case analysis. scan_en and test_mode get planned trees, and the
# resets a buffer of their own. The domain resets behind the synchronizers get planned trees too. All
# trees are dont_touch, so the repairs below leave them as built.
foreach port $test_ports {
  build_test_tree $port
}
foreach {port sync} $reset_trees {
  build_reset_tree $port $sync
}
foreach port $reset_ports {
  set net [get_nets -of_objects [get_ports $port]]
  insert_buffer -net $net -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization

# Timing
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Port buffers again
# Timing repair may move loads onto a port's own net. Every input other than the clocks must drive
# one buffer and nothing else, so such a port gets a new buffer.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} continue
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set cell [lindex [get_cells -of_objects $loads] 0]
  if {[llength $loads] == 1 && [string match *buf* [get_property [get_lib_cells -of_objects $cell] name]]} continue
  set base [string map {[ _ ] {}} $name]
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer -buffer_name ${base}_port -net_name ${base}_port
  puts "port buffer added on $name"
}

save_stage 6_repair
