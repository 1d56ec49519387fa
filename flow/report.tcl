# Timing, limits and SRAM pin slews of a stage, in every mode at ss and ff

source flow/common.tcl
set stage $::env(REPORT_STAGE)
set report_name $::env(REPORT_NAME)
set routed [expr {$report_name eq "routed"}]
set ::clock_tree_built [expr {$report_name ne "placed"}]
load_design $::env(STAGE_DIR)/$stage.odb

# Parasitics: extracted from the wires once routed, each corner with its own rules, else estimated
# from the placement. Once routed the constraints are read again, so that the port budgets count from
# the mean clock arrival on the extracted wires, as sign-off times them.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
if {$routed} {
  source flow/extraction.tcl
  dict for {corner name} $corners {
    extract_corner $corner $stage_dir
  }
  read_constraints
} else {
  estimate_parasitics -placement
}

set report_dir [file dirname $stage_dir]/reports
file mkdir $report_dir
set summary [open $report_dir/$report_name.rpt w]
puts $summary "stage $stage"

# Slack by scene
foreach scene [sta::scenes] {
  set name [$scene name]
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
  set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
  puts $summary [format "%-12s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" $name \
    [expr {min(0, $setup) * 1e9}] [expr {$setup_tns * 1e9}] [expr {min(0, $hold) * 1e9}] [expr {$hold_tns * 1e9}]]
  puts $summary [format "%-12s setup_worst %8.3f hold_worst %8.3f" $name [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
}
close $summary

foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -scenes $name -path_delay max -group_path_count 5 -format end > $report_dir/${report_name}_${name}_setup_ends.rpt
  report_checks -scenes $name -path_delay max -group_path_count 2 -fields {slew capacitance fanout} > $report_dir/${report_name}_${name}_setup_paths.rpt
  report_checks -scenes $name -path_delay min -group_path_count 5 -format end > $report_dir/${report_name}_${name}_hold_ends.rpt
}

# Limits, with the test controls free to switch, as sign-off measures them
release_test_controls
set summary [open $report_dir/$report_name.rpt a]
foreach scene [sta::scenes] {
  set name [$scene name]
  with_output_to_variable text {
    report_check_types -scenes $name -violators -max_slew -max_capacitance -max_fanout
  }
  set handle [open $report_dir/${report_name}_${name}_limits.rpt w]
  puts $handle $text
  close $handle
  puts $summary [format "%-12s limit_violations %d" $name [regexp -all {VIOLATED} $text]]
}
close $summary

# SRAM address and mask slews
# The kit's view limits these pins to 0.04 ns. The flow runs without that limit and reports what placement
# gives, the worse of the two corners, which is ss.
set pins {}
foreach inst [sram_instances] {
  lappend pins {*}[get_pins [$inst getName]/addr*] {*}[get_pins [$inst getName]/wmask*]
}
set worst 0.0
set worst_pin none
set over 0
set slews [open $report_dir/${report_name}_sram_pin_slew.rpt w]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
  set slew [sta::Pin_slew $pin max]
  puts $slews [format "%-40s %.3f" [get_full_name $pin] [expr {$slew * 1e9}]]
  if {$slew > 0.04e-9} { incr over }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
close $slews
set summary [open $report_dir/$report_name.rpt a]
puts $summary [format "sram_address_mask_pins %d over_0.04ns %d worst_ns %.3f at %s" [llength $pins] $over [expr {$worst * 1e9}] $worst_pin]
close $summary

# Utilization: cells, taps and SRAMs over the core less the keep-out, fill left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$dx > 0 && $dy > 0} { set free_area [expr {$free_area - double($dx) * $dy}] }
}
set used_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} { incr cell_count }
}
set summary [open $report_dir/$report_name.rpt a]
puts $summary [format "utilization %.4f cells %d" [expr {$used_area / $free_area}] $cell_count]
close $summary

# Congestion by a global route estimate, which is not saved
if {!$routed} {
  set congestion $report_dir/${report_name}_congestion.rpt
  file delete $congestion
  global_route -congestion_report_file $congestion -allow_congestion -verbose
  set congested 0
  if {[file exists $congestion]} {
    set handle [open $congestion]
    set congested [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  set summary [open $report_dir/$report_name.rpt a]
  puts $summary "global route estimate: $congested congested gcell edges"
  close $summary
}
