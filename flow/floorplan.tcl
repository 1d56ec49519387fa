# Floorplan: outline from the netlist's area, SRAMs, keep-out and pins

source flow/common.tcl
load_design $::env(NETLIST)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area, with every flop counted as its scan twin
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  foreach {plain scan} $scan_flops {
    if {[string match ${plain}_* $name]} {
      set master [$db findMaster [string map [list $plain $scan] $name]]
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die is a 3:2 rectangle. Utilization counts the core less the keep-out, so the height is found by bisection.
proc free_core_area {height} {
  global die_aspect core_margin_x core_margin_y keepout_share
  set width [expr {$die_aspect * $height}]
  set keepout [expr {$keepout_share * $width}]
  set core [expr {($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y)}]
  expr {$core - ($keepout - $core_margin_x) * ($keepout - $core_margin_y)}
}
set needed [expr {($cell_area + $sram_area) / $target_utilization}]
set low 100.0
set high 20000.0
while {$high - $low > 0.01} {
  set middle [expr {($low + $high) / 2}]
  if {[free_core_area $middle] < $needed} { set low $middle } else { set high $middle }
}
set row_height 2.72
set site_width 0.46
set core_height [expr {ceil(($high - 2 * $core_margin_y) / $row_height) * $row_height}]

# From RTL freeze on, the outline stays as measured then, whatever the area does
if {[info exists frozen_die_height]} {
  puts "outline: frozen die height $frozen_die_height um, measured area asks for [expr {$core_height + 2 * $core_margin_y}] um"
  set core_height [expr {$frozen_die_height - 2 * $core_margin_y}]
}
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_width [expr {ceil(($die_aspect * $die_height - 2 * $core_margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set core_left $core_margin_x
set core_right [expr {$die_width - $core_margin_x}]
set core_bottom $core_margin_y
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/make_tracks.tcl

# Keep-out
# The north-east square is closed to cells, wires and power on every layer, for the SoC's thermal sensor.
set keepout_side [expr {$keepout_share * $die_width}]
set keepout [list [expr {$die_width - $keepout_side}] [expr {$die_height - $keepout_side}] $die_width $die_height]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout_dbu
  }
}

# Rows under the keep-out are cut back short of its west side, so that no tap or rail lands in it.
# Cut exactly at the edge, pins of the cells at the row ends broke met1 spacing to the obstruction.
set keepout_x [lindex $keepout_dbu 0]
set row_end [expr {$keepout_x - round($keepout_halo * $dbu)}]
set keepout_y [lindex $keepout_dbu 1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  set sites [expr {($row_end - [lindex $origin 0]) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
}

# Corner of the keep-out
# The clk trunks that follow the lanes round the keep-out's south-west corner pass within a few
# microns of it, among the lanes' pins, and the router narrowed them there below the trunk rule after
# the ECO's reroute. The rows just below the keep-out are split at the corner, so that a square there
# holds no cells, taps included, and is left to the wires.
set corner [expr {round($keepout_corner_clearance * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y || [$box yMax] <= $keepout_y - $corner || [$box xMax] <= $keepout_x} continue
  set row_site [$row getSite]
  lassign [$row getOrigin] x0 y0
  set spacing [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_x - $corner - $x0) / $spacing}]
  odb::dbRow_create $block ${name}_west $row_site $x0 $y0 $orient HORIZONTAL $west_sites $spacing
  set east_x [expr {$x0 + (($keepout_x - $x0 + $spacing - 1) / $spacing) * $spacing}]
  set east_sites [expr {($end - $east_x) / $spacing}]
  odb::dbRow_create $block ${name}_east $row_site $east_x $y0 $orient HORIZONTAL $east_sites $spacing
}

# SRAM placement
# Rows of SRAMs come in pairs. The upper one is mirrored (MX) so that both read faces (port 1 data,
# north in R0) open into the channel between them. Top edges sit just above the 6.9 um grid, which routes.
set sram_width [expr {double([[$db findMaster $sram_master] getWidth]) / $dbu}]
set sram_height [expr {double([[$db findMaster $sram_master] getHeight]) / $dbu}]
proc snap_top {top direction} {
  global macro_row_grid macro_top_offset
  set steps [expr {($top - $macro_top_offset) / $macro_row_grid}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  expr {$steps * $macro_row_grid + $macro_top_offset}
}
proc snap_x {x direction} {
  global site_width
  set steps [expr {$direction eq "up" ? ceil($x / $site_width) : floor($x / $site_width)}]
  expr {$steps * $site_width}
}

# History: north, its east face a lane band away from the keep-out, so that the read channel opens
# onto the window and lanes that wrap the keep-out's south-west corner
set keepout_west [expr {$die_width - $keepout_share * $die_width}]
set upper_top [snap_top [expr {$core_top - $macro_channel}] down]
set lower_top [snap_top [expr {$upper_top - $sram_height - $read_channel}] down]
set history_x1 [snap_x [expr {$keepout_west - $lane_band - $sram_width}] down]
set history_x0 [snap_x [expr {$history_x1 - $column_channel - $sram_width}] down]
set history_y_upper [expr {$upper_top - $sram_height}]
set history_y_lower [expr {$lower_top - $sram_height}]

# Cost: south-east, under the lanes, against the east channel
set lower_top [snap_top [expr {$core_bottom + $macro_channel + $sram_height}] up]
set upper_top [snap_top [expr {$lower_top + $read_channel + $sram_height}] up]
set bottom_y_lower [expr {$lower_top - $sram_height}]
set bottom_y_upper [expr {$upper_top - $sram_height}]
set cost_x1 [snap_x [expr {$core_right - $macro_channel - $sram_width}] down]
set cost_x0 [snap_x [expr {$cost_x1 - $column_channel - $sram_width}] down]

# Prior: south-west, read once a block by the cost engine and written by the smoother beside it
set prior_x [snap_x [expr {$core_left + $macro_channel}] up]

# Unit and index of each SRAM, by name: u_history, u_cost or u_prior, then u_sram_N or g_sram[N]
set places {
  history 0 history_x0 history_y_upper MX
  history 1 history_x1 history_y_upper MX
  history 2 history_x0 history_y_lower R0
  history 3 history_x1 history_y_lower R0
  cost    0 cost_x0    bottom_y_upper  MX
  cost    1 cost_x1    bottom_y_upper  MX
  cost    2 cost_x0    bottom_y_lower  R0
  cost    3 cost_x1    bottom_y_lower  R0
  prior   0 prior_x    bottom_y_upper  MX
  prior   1 prior_x    bottom_y_lower  R0
}
set placed 0
foreach inst [sram_instances] {
  set name [$inst getName]
  if {![regexp {u_(history|cost|prior)\W.*sram\D*(\d+)} $name -> unit index]} {
    error "floorplan: SRAM $name belongs to no known unit"
  }
  set found 0
  foreach {place_unit place_index x y orient} $places {
    if {$unit eq $place_unit && $index == $place_index} {
      $inst setOrient $orient
      $inst setLocation [expr {round([set $x] * $dbu)}] [expr {round([set $y] * $dbu)}]
      $inst setPlacementStatus LOCKED
      incr placed
      set found 1
    }
  }
  if {!$found} { error "floorplan: no place for SRAM $name" }
}
if {$placed != 10} { error "floorplan: $placed SRAMs placed, 10 expected" }

# Column channels
# The gap between the two columns of a pair is kept free of logic by a soft blockage, so that it
# carries the wires between the read channel and the lanes. Filled with cells, its mouth overflowed.
# The channel east of the history is kept the same way: the history's read channel opens through it.
foreach {x0 x1 y0 y1} [list \
    $history_x0 $history_x1 $history_y_lower [expr {$history_y_upper + $sram_height}] \
    $cost_x0 $cost_x1 $bottom_y_lower [expr {$bottom_y_upper + $sram_height}] \
    $history_x1 [expr {$history_x1 + $sram_width + $macro_channel}] $history_y_lower [expr {$history_y_upper + $sram_height}]] {
  set left [expr {round(($x0 + $sram_width) * $dbu)}]
  set right [expr {round($x1 * $dbu)}]
  set channel [odb::dbBlockage_create $block $left [expr {round($y0 * $dbu)}] $right [expr {round($y1 * $dbu)}]]
  $channel setSoft
}

# Pins
source flow/pins.tcl

# Record of the sizes
file mkdir $stage_dir
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "sram_area_um2 %.1f" $sram_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "keepout_um %.2f" $keepout_side]
puts $report [format "utilization %.4f" [expr {($cell_area + $sram_area) / [free_core_area $die_height]}]]
close $report

save_stage 1_floorplan
