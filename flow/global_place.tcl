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
# The region stops short of the keep-out, since global placement lets cells at its edge overhang it.
set inset [expr {round($region_inset * $dbu)}]
set west_arm [list [expr {$history_east + round($macro_channel * $dbu)}] [expr {$keepout_y - $inset}] \
  [expr {$keepout_x - $inset}] [$core yMax]]
set south_arm [list [lindex $west_arm 0] [expr {$cost_top + round($cost_band * $dbu)}] \
  [expr {[$core xMax] - round($output_band * $dbu)}] [expr {$keepout_y - $inset}]]
set regions {}
proc hold_in_region {name boxes insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [list $region $group]
}
lappend regions [hold_in_region hot_logic [list $west_arm $south_arm] [lmap name $hot_cells { $block findInst $name }]]
puts [format "hot region: %d cells of %s, arms %s and %s um" [llength $hot_cells] $hot_units \
  [lmap value $west_arm { expr {$value / $dbu} }] [lmap value $south_arm { expr {$value / $dbu} }]]

# Flow FIFO in the east band, at the flow pins
# Left free, it sat beside the smoother 1.85 mm from its pins, and flow_ready runs through logic to
# its buffer registers.
set fifo_cells {}
foreach inst [$block getInsts] {
  if {[string match u_output.* [$inst getName]]} { lappend fifo_cells $inst }
}
set handle [open $unit_file]
foreach line [split [read $handle] \n] {
  lassign $line name unit
  if {$unit eq "output" && ![string match u_output.* $name]} { lappend fifo_cells [$block findInst $name] }
}
close $handle
set east_band [list [lindex $south_arm 2] [lindex $south_arm 1] [$core xMax] [lindex $south_arm 3]]
lappend regions [hold_in_region flow_fifo [list $east_band] $fifo_cells]
puts "flow FIFO region: [llength $fifo_cells] cells"

# SRAM read registers along the read face of their macro, over their own pins
# The read data is valid late in the cycle on the typical-only view, so its registers stay at the
# pins. Placed freely, they followed the window up to 1.3 mm away. The read face is the north face in
# R0 and the south face in MX. The 32 pins take only the middle 390 um of the 683 um face, and one
# strip along the whole face left a third of the registers over 100 um from their pins, so the strip
# is cut into one region for every four bits, each reaching halfway to the next group's pins and the
# outer ones 30 um past the last pin.
set band [expr {round($read_register_band * $dbu)}]
set bits_per_region 4
foreach inst [sram_instances] {
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]-1]
  set readers {}
  foreach flop [$block getInsts] {
    if {[string first "${wrapper}.rd_data" [$flop getName]] != 0} continue
    set pin_x ""
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
    }
    if {$pin_x eq ""} { error "[$flop getName] is not fed by [$inst getName]" }
    lappend readers [list $pin_x $flop]
  }
  if {![llength $readers]} { error "no read registers found for [$inst getName]" }
  set readers [lsort -integer -index 0 $readers]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + $band}]
  } else {
    set y0 [expr {[$box yMin] - $band}]
    set y1 [$box yMin]
  }
  set groups {}
  for {set first 0} {$first < [llength $readers]} {incr first $bits_per_region} {
    lappend groups [lrange $readers $first [expr {$first + $bits_per_region - 1}]]
  }
  set reach [expr {round(30 * $dbu)}]
  set west [expr {max([$box xMin], [lindex $readers 0 0] - $reach)}]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {$index + 1 < [llength $groups]} {
      set east [expr {([lindex $group end 0] + [lindex $groups $index+1 0 0]) / 2}]
    } else {
      set east [expr {min([$box xMax], [lindex $readers end 0] + $reach)}]
    }
    lappend regions [hold_in_region read_[llength $regions] [list [list $west $y0 $east $y1]] \
      [lmap reader $group { lindex $reader 1 }]]
    set west $east
  }
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Cells that global placement let overhang the keep-out go to its nearest side, where detailed
# placement legalizes them.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $keepout_x || [$box yMax] <= $keepout_y} continue
  lassign [$inst getLocation] x y
  set west [expr {[$box xMax] - $keepout_x + $inset}]
  set south [expr {[$box yMax] - $keepout_y + $inset}]
  if {$west <= $south} {
    $inst setLocation [expr {$x - $west}] $y
  } else {
    $inst setLocation $x [expr {$y - $south}]
  }
  incr moved
}
puts "keep-out: $moved cells moved out of it"

# Regions off again
foreach pair $regions {
  lassign $pair region group
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

save_stage 4_global
