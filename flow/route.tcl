# Global route, timing repair on its wires, antenna repair, detailed route and fill

source flow/common.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_DIR)/8_cts.odb

set report_dir [file dirname $stage_dir]/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_placement_padding -masters $tie_master -left 1 -right 1

# Nets into SRAM inputs on the top layer keep below it, but for the way into the pin.
# Sign-off's antenna check charges all top-layer metal of such a net to the SRAM pin alone, against its
# own gate area and with no diffusion; the router's check and repair share it among the net's gates and
# credit the driver and diodes, so they pass it. The diodes and load gates of antenna repair do not help there.
proc sram_top_layer_nets {} {
  global sram_clock_pins signal_layer_max
  set nets {}
  foreach inst [sram_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] in $sram_clock_pins} continue
      set layers {}
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
      }
      if {$signal_layer_max in $layers} { lappend nets [$net getName] }
    }
  }
  return [lsort -unique $nets]
}
# Repairs make new nets into the SRAMs, so the layers are given again before each routing step.
proc keep_sram_nets_low {} {
  global signal_layer_min signal_layer_max sram_net_layer_max
  set nets [sram_top_layer_nets]
  puts "SRAM input nets below $signal_layer_max: [llength $nets]"
  keep_net_layers $signal_layer_min-$sram_net_layer_max $nets
}
keep_sram_nets_low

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
keep_sram_nets_low
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose -report_file_name $stage_dir/route_placement_faults.rpt
keep_sram_nets_low

# Detailed route on met1 to met4
# Clock trunks are routed first and give way last.
set trunks {}
dict for {name kinds} [clock_tree_nets] {
  if {[lindex $kinds 0] eq "trunk"} { lappend trunks $name }
}
set route_options [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -first_nets $trunks]
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$route_options

source flow/trunk_repair.tcl
repair_trunks $trunks

source flow/clock_balance.tcl
balance_clock_trees $route_options

# Timing repair on the extracted wires, for hold at ff above all, which the estimates overrated
# The repair extracts with one set of rules for every scene, so it takes those of ss, where setup
# and slew bind. On the ECO's layout they read hold at ff 1 ps better than the min rules do.
source flow/extraction.tcl
keep_sram_nets_low
set kit_cut_resistance [set_cut_resistance $extraction_cut_resistance]
# Hold margin by unit: with routed_hold_core_margin set, the registers outside the units of
# routed_hold_port_units get that margin by a hold uncertainty on their clock pins, read into this
# session alone, and the rest routed_hold_margin. The pin's uncertainty stands in for the clock's.
if {[info exists routed_hold_core_margin]} {
  set margin_sdc $stage_dir/route_hold_margin.sdc
  set handle [open $margin_sdc w]
  puts $handle "# Written by flow/route.tcl: hold margin of the core's registers for the routed repair"
  puts $handle "set core_cells {}"
  puts $handle "foreach cell \[get_cells *\] {"
  puts $handle "  set name \[get_full_name \$cell\]"
  puts $handle "  if {\[lsearch -exact {$routed_hold_port_units} \[lindex \[split \$name .\] 0\]\] < 0} { lappend core_cells \$cell }"
  puts $handle "}"
  puts $handle "set core_pins \[get_pins -of_objects \$core_cells -filter is_register_clock\]"
  puts $handle "puts \"routed hold margin $routed_hold_core_margin ns at \[llength \$core_pins\] register clock pins\""
  puts $handle "set_clock_uncertainty -hold [expr {$routed_hold_clock_uncertainty + $routed_hold_core_margin - $routed_hold_margin}] \$core_pins"
  close $handle
  foreach mode $modes {
    dict for {corner name} $corners { read_sdc -mode ${mode}_$corner $margin_sdc }
  }
}
repair_extracted_timing 0 $routed_hold_margin [dict get $corner_extraction_rules slow] $route_options
set_cut_resistance $kit_cut_resistance
repair_trunks $trunks

# Antennas on the detailed routes
# Antenna repair at global route judges wires that detailed routing lays differently, and on this
# floorplan several hundred nets came out over the side-area ratio on met3. Each round bridges or
# protects what it can on the routed wires and routes the touched nets again.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over a ratio"
  if {$violations == 0} break
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement -verbose -report_file_name $stage_dir/route_placement_faults.rpt
  keep_sram_nets_low
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$route_options
}
repair_trunks $trunks

# Decap and fill, with the supplies of the new cells
source flow/decap.tcl
place_decap_and_fill $report_dir/decap.rpt
check_placement -verbose -report_file_name $stage_dir/route_placement_faults.rpt

# Antenna check on the detailed routes
check_antennas -report_file $report_dir/route_antennas.rpt

# The database and DEF are written before any extraction, which drops the router's patches
save_stage 9_route
write_verilog $stage_dir/9_route.v
