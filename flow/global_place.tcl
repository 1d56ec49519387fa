# Global placement

source flow/common.tcl
load_design $::env(STAGE_DIR)/3_power.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# Units of the cells
# Synthesis keeps hierarchical names only on registers and macros. The unit map gives every other cell
# the unit of the cells that it drives, the same map that the floorplan check measures by.
set unit_file $stage_dir/units.txt
exec python3 scripts/unit_map.py --def $stage_dir/3_power.def --lef $cell_lef $sram_lef \
  --write-units $unit_file > $stage_dir/units.rpt
set handle [open $unit_file]
set hot_cells {}
foreach line [split [read $handle] \n] {
  lassign $line name unit
  if {$unit in $hot_units} { lappend hot_cells $name }
}
close $handle

# Hot region
# The lanes and the window are the hottest logic, so they are placed in an L round the keep-out's
# south-west corner, beside the thermal sensor. The west arm starts one channel east of the history
# SRAMs, the south arm leaves a band above the cost SRAMs for the hand-off register and adders, and
# the east end stays free for the flow FIFO at the flow pins. The region shapes global placement only
# and is removed after it, so that repair and clock buffers can go in among these cells.
set history_east 0
set cost_top 0
foreach inst [sram_instances] {
  set box [$inst getBBox]
  if {[string match u_history* [$inst getName]]} { set history_east [expr {max($history_east, [$box xMax])}] }
  if {[string match u_cost* [$inst getName]]} { set cost_top [expr {max($cost_top, [$box yMax])}] }
}
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
    set keepout_x [$box xMin]
    set keepout_y [$box yMin]
  }
}
set west_arm [list [expr {$history_east + round($macro_channel * $dbu)}] $keepout_y $keepout_x [$core yMax]]
set south_arm [list [lindex $west_arm 0] [expr {$cost_top + round($cost_band * $dbu)}] \
  [expr {[$core xMax] - round($output_band * $dbu)}] $keepout_y]
set region [odb::dbRegion_create $block hot_logic]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$west_arm
odb::dbBox_create $region {*}$south_arm
set group [odb::dbGroup_create $region hot_logic]
foreach name $hot_cells {
  $group addInst [$block findInst $name]
}
puts [format "hot region: %d cells of %s, arms %s and %s um" [llength $hot_cells] $hot_units \
  [lmap value $west_arm { expr {$value / $dbu} }] [lmap value $south_arm { expr {$value / $dbu} }]]

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Region off again
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

save_stage 4_global
