# Incremental repair of the routed design, on sign-off's parasitics where a run has left them

source flow/common.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_DIR)/9_route.odb

set block [ord::get_db_block]
set report_dir [file dirname $stage_dir]/reports
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_placement_padding -masters $tie_master -left 1 -right 1

# Parasitics
# Sign-off writes one SPEF a corner. A SPEF older than the routed database belongs to an earlier
# layout and would leave nets without wires, so the routed wires are then extracted here.
set spef_dir [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
set routed_time [file mtime $::env(STAGE_DIR)/9_route.odb]
set read 0
dict for {corner name} $corners {
  set spef $spef_dir/$name.spef
  if {$spef_dir eq "" || ![file exists $spef] || [file mtime $spef] < $routed_time} continue
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $spef
  }
  incr read
}
if {$read == 0} {
  puts "eco: no parasitics of sign-off for this layout in '$spef_dir', extracting the routed wires"
  extract_parasitics -for_timing -ext_model_file $extraction_rules
}

# Cells as they stand, to find what the repair touches
proc net_names {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
  }
  return $names
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [net_names $inst]]
}

# Repairs: limits, then setup at ss and hold at ff
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin 0 -max_utilization $max_utilization
repair_timing -hold -hold_margin $routed_hold_margin -max_utilization $max_utilization

# Only new and resized cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net whose pins were added, moved or taken away are removed and routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach net [net_names $inst] { dict set touched $net 1 }
}
dict for {name value} $before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net [lindex $value 2] { dict set touched $net 1 }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1

# Fill again
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $stage_dir/eco_placement_faults.rpt
check_antennas -report_file $report_dir/eco_antennas.rpt

save_stage 10_eco
write_verilog $stage_dir/10_eco.v
