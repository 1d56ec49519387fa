# Clock trees of clk and pclk, then timing repair behind them

source flow/common.tcl
load_design $::env(STAGE_DIR)/7_detail.odb

set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_placement_padding -masters $tie_master -left 1 -right 1

# SRAM clock pins off the tree
# The tree builder would give the macros a branch of their own, clocked well ahead of the registers.
# They are taken off here and hung on the nearest leaf net of the register tree once it stands.
set sram_pins {}
foreach inst [sram_instances] {
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# Trees from the south-edge clock ports
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none

# Root buffers at the clock pins
# The router narrows a rule's wire to the default width near pins, and on the short net from a
# south-edge pin to its root buffer that took the whole net. The root buffer is moved to the pin,
# so that this net is no more than the pin's own access.
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}] [[$block getCoreArea] yMin]
    $inst setPlacementStatus PLACED
  }
}

# SRAM clock pins
# Each pin gets a leaf buffer of its own, placed beside the leaf buffer of the nearest ungated
# register leaf of clk and driven from the same net, so that it sits as deep in the tree as the
# registers. Write clocks face parts of the die with no registers: a register leaf stretched that
# far, or a trunk net stretched to a buffer at the macro, broke the clock slew limit.
set leaf_points {}
dict for {name kinds} [clock_tree_nets clk] {
  lassign $kinds kind gated
  if {$kind ne "leaf" || $gated} continue
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend leaf_points [list $x $y $net]
  }
}
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach point $leaf_points {
    lassign $point x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  foreach driver [$best getITerms] {
    if {[$driver getIoType] eq "OUTPUT"} break
  }
  set leaf_buffer [$driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  # Some SRAM clock pins face parts of the die with no registers, up to 650 um from the nearest leaf,
  # so every SRAM pin gets the largest clock buffer whatever the leaf has.
  set master [[ord::get_db] findMaster $clock_root_buffer]
  set name sram_clock_buffer_$count
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  puts [format "%s/%s: %s from %s, %.1f um from the nearest register leaf" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$master getName] [$parent getName] [expr {$best_distance / double($dbu)}]]
  incr count
}
# Spare flops held, now that their clock pins are on the tree
source flow/spares.tcl
hold_spare_flops $block

# Scan chains by clock leaf
source flow/scan_reorder.tcl
reorder_scan_chains [expr {$scan_clk_chains + 1}] $stage_dir/scan_reorder.rpt

global_connect
detailed_placement

# Constraints again behind the tree, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints

# Timing repair, setup at ss and hold at ff
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_utilization
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose -report_file_name $stage_dir/cts_placement_faults.rpt

# Trunk rule
# Trunk nets, from the root to the level before the leaf buffers, get twice the minimum width and
# spacing on met3 and met4 and are kept to those layers. The numbers come from the Grade 1 script.
set widths {}
set spacings {}
foreach layer $clock_trunk_layers {
  lappend widths $layer *$clock_trunk_width_scale
  lappend spacings $layer *$clock_trunk_spacing_scale
}
create_ndr -name $clock_trunk_rule -width $widths -spacing $spacings
set trunks 0
dict for {name kinds} [clock_tree_nets] {
  if {[lindex $kinds 0] ne "trunk"} continue
  assign_ndr -ndr $clock_trunk_rule -net $name
  keep_net_layers [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end] [get_nets $name]
  incr trunks
}
puts "trunk rule on $trunks nets"

save_stage 8_cts
