# Revision 5, stage 12_hold: a delay cell at each scan shift endpoint of the list, on revision 4's routed
# database. Each new cell takes the sites of decap and fill cells beside its endpoint, no other cell moves,
# and only the nets of the new cells are routed again.

source flow/common.tcl
source rev5/settings.tcl
set ::clock_tree_built 1
load_design $::env(HOLD_ECO_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [file dirname $stage_dir]/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_placement_padding -masters $tie_master -left 1 -right 1
source flow/extraction.tcl
source flow/trunk_repair.tcl

# Endpoints of the list
set ends {}
set handle [open $::env(HOLD_ENDS)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string match pin\t* $line]} continue
  lassign [split $line \t] pin slack_drop slack start
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "hold ECO: no instance for $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "hold ECO: no connected pin $pin" }
  dict set ends $pin [list $iterm $slack_drop $slack]
}
close $handle
puts "hold ECO: [dict size $ends] endpoints"

# Slack of one endpoint in a scene, early or late
proc end_slack {pin scene delay} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $scene]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}
proc end_slacks {} {
  global ends
  set found {}
  dict for {pin values} $ends {
    dict set found $pin [list [end_slack $pin shift_fast min] [end_slack $pin func_slow max] \
      [end_slack $pin shift_slow max]]
  }
  return $found
}

extract_corner slow $stage_dir
extract_corner fast $stage_dir
set before [end_slacks]

# Endpoints whose setup at ss cannot pay for the delay cell
proc worst_setup {} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
set worst_setup [worst_setup]
set kept {}
dict for {pin values} $ends {
  lassign $values iterm slack_drop slack
  set setup [lindex [dict get $before $pin] 1]
  if {$setup eq "" || $setup - $shift_hold_setup_cost >= $worst_setup} continue
  if {$slack_drop < 0} { error "hold ECO: $pin fails hold with the drop and has only $setup ns of setup at ss" }
  dict set kept $pin [list $slack_drop $setup]
  dict unset ends $pin
}
puts "hold ECO: worst setup at ss $worst_setup ns, [dict size $kept] endpoints keep their slack"

# Cells of the ECO's own
set spacer_pattern {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$}
proc spacer {inst} {
  regexp $::spacer_pattern [[$inst getMaster] getName]
}

# Rows of cells, for the search of free sites
set row_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" && ![spacer $inst]} continue
  lassign [$inst getLocation] x y
  dict lappend row_of $y $inst
}

# Run of abutting decap and fill cells nearest the point, at least this wide, beside no tie
proc free_run {x y width} {
  global row_of dbu shift_hold_search_um tie_master
  set reach [expr {int($shift_hold_search_um * $dbu)}]
  set best ""
  set best_distance ""
  dict for {row insts} $row_of {
    if {abs($row - $y) > $reach} continue
    set near {}
    foreach inst $insts {
      set box [$inst getBBox]
      if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach} continue
      lappend near [list [$box xMin] [$box xMax] $inst]
    }
    set near [lsort -integer -index 0 $near]
    for {set first 0} {$first < [llength $near]} {incr first} {
      set run {}
      set end ""
      for {set index $first} {$index < [llength $near]} {incr index} {
        lassign [lindex $near $index] low high inst
        if {![spacer $inst] || ($end ne "" && $low != $end)} break
        lappend run $inst
        set end $high
        set start [lindex $near $first 0]
        if {$end - $start >= $width} break
      }
      if {![llength $run] || $end - [lindex $near $first 0] < $width} continue
      set start [lindex $near $first 0]
      # A tie keeps a free site on either side
      set left [expr {$first > 0 ? [lindex $near [expr {$first - 1}] 2] : ""}]
      set right [expr {$index + 1 < [llength $near] ? [lindex $near [expr {$index + 1}] 2] : ""}]
      set beside_tie 0
      foreach neighbour [list $left $right] {
        if {$neighbour ne "" && [[$neighbour getMaster] getName] eq $tie_master} { set beside_tie 1 }
      }
      if {$beside_tie} continue
      set distance [expr {abs($start - $x) + abs($row - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $row $start $run]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Every cell of the database as it stands, locked, so that nothing moves for the new ones
set placed {}
set locked {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental

# Delay cell at each endpoint, in the sites of the spacers nearest it
# A free site on either side keeps the router's li1 at the new cell's pins off the decap beside it
set master [[ord::get_db] findMaster $shift_hold_delay_cell]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set width [expr {[$master getWidth] + 2 * $site}]
set added {}
set removed {}
set touched {}
set index 0
dict for {pin values} $ends {
  lassign $values iterm slack_drop slack
  set net [$iterm getNet]
  dict set touched [$net getName] 1
  lassign [[$iterm getInst] getLocation] x y
  set run [free_run $x $y $width]
  if {$run eq ""} { error "hold ECO: no free run of $shift_hold_delay_cell's width within $shift_hold_search_um um of $pin" }
  lassign $run row start spacers
  set orient [[lindex $spacers 0] getOrient]
  foreach spacer $spacers {
    lappend removed [$spacer getName]
    set list [dict get $row_of $row]
    dict set row_of $row [lsearch -all -inline -not -exact $list $spacer]
    odb::dbInst_destroy $spacer
  }
  set place [list [expr {double($start + $site) / $dbu}] [expr {double($row) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $shift_hold_delay_cell -load_pins [list $pin] -location $place \
    -buffer_name shift_hold_$index -net_name shift_hold_net_$index]
  set cell [$block findInst [get_full_name $buffer]]
  $cell setOrient $orient
  $cell setLocation [expr {$start + $site}] $row
  $cell setPlacementStatus PLACED
  dict lappend row_of $row $cell
  lappend added [$cell getName]
  foreach cell_pin [$cell getITerms] {
    if {[$cell_pin getNet] ne "NULL" && ![[$cell_pin getNet] isSpecial]} { dict set touched [[$cell_pin getNet] getName] 1 }
  }
  incr index
}
puts "hold ECO: [llength $added] delay cells added, [llength $removed] decap and fill cells removed"

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# No cell of the start may have moved
set moved {}
dict for {name location} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} { lappend moved $name }
}
if {[llength $moved]} { error "hold ECO: [llength $moved] cells moved, first [lrange $moved 0 4]" }

# The rest of each freed run takes fill
filler_placement -prefix FILL_HOLD_ $fill_cells

# Supply pins of the new cells
# Revision 4's last stage was read from a DEF, which keeps no global connection rules, so they are
# given again as the power stage gives them, and the nets written with their wildcard connections.
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} { error "hold ECO: $floating supply pins on no net" }
foreach name [list $power_net $ground_net] { [$block findNet $name] setWildConnected }

# Wires of the nets whose pins changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "hold ECO: [dict size $touched] nets routed again"

set trunks {}
dict for {name kinds} [clock_tree_nets] {
  if {[lindex $kinds 0] eq "trunk"} { lappend trunks $name }
}
global_route -end_incremental -congestion_report_file $report_dir/hold_congestion.rpt
# The router's antenna jumpers come after its own repair, so a second pass mends what they break
for {set pass 1} {$pass <= 3} {incr pass} {
  detailed_route -output_drc $report_dir/hold_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -first_nets $trunks -verbose 1
  repair_trunks $trunks
  set violations [count_route_violations $stage_dir/12_hold_drc.rpt]
  puts "hold ECO: routing violations $violations after pass $pass"
  if {$violations == 0} break
}
if {$violations != 0} {
  write_def $stage_dir/12_hold_failed.def
  error "hold ECO: $violations routing violations, layout in $stage_dir/12_hold_failed.def"
}
check_placement -verbose -report_file_name $stage_dir/hold_placement_faults.rpt
check_antennas -report_file $report_dir/hold_antennas.rpt

save_stage 12_hold
write_verilog $stage_dir/12_hold.v

# Endpoints before and after, on the flow's extraction
extract_corner slow $stage_dir
extract_corner fast $stage_dir
set after [end_slacks]
set handle [open $report_dir/shift_hold.rpt w]
puts $handle "# Written by flow/shift_hold.tcl: a $shift_hold_delay_cell at each endpoint of $::env(HOLD_ENDS)"
puts $handle "delay cells added [llength $added], decap and fill cells removed [llength $removed], nets routed again [dict size $touched]"
puts $handle "slack in ns on the flow's extraction: shift hold at ff, func setup at ss, shift setup at ss; with the drop from the list"
puts $handle [format "%-44s %8s %8s %8s %8s %8s %8s %8s" endpoint drop hold hold_new setup setup_new shift shift_new]
set floor_failed {}
set worst_after [worst_setup]
puts $handle [format "worst setup at ss in func: %.3f ns before, %.3f ns after" $worst_setup $worst_after]
dict for {pin values} $ends {
  lassign $values iterm slack_drop slack
  lassign [dict get $before $pin] hold setup shift
  lassign [dict get $after $pin] hold_new setup_new shift_new
  puts $handle [format "%-44s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $pin $slack_drop $hold $hold_new \
    $setup $setup_new $shift $shift_new]
  if {$setup_new ne "" && $setup_new < $worst_setup} { lappend floor_failed $pin }
}
dict for {pin values} $kept {
  puts $handle [format "kept %-39s %8.3f  setup at ss %.3f ns, worst of the design %.3f ns" $pin {*}$values $worst_setup]
}
puts $handle "cells removed: [lsort $removed]"
puts $handle "cells added: [lsort $added]"
close $handle
if {[llength $floor_failed]} {
  file delete $stage_dir/12_hold.odb $stage_dir/12_hold.def $stage_dir/12_hold.v
  error "hold ECO: setup at ss below the design's worst before the ECO at [lsort -unique $floor_failed]"
}
