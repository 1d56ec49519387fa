# Timing, limits and SRAM pin slews of a placed stage, in every mode at ss and ff

source flow/common.tcl
set stage $::env(REPORT_STAGE)
load_design $::env(STAGE_DIR)/$stage.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
estimate_parasitics -placement

set report_dir [file dirname $stage_dir]/reports
file mkdir $report_dir
set summary [open $report_dir/placed.rpt w]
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
  report_checks -scenes $name -path_delay max -group_path_count 5 -format end > $report_dir/${name}_setup_ends.rpt
  report_checks -scenes $name -path_delay max -group_path_count 2 -fields {slew capacitance fanout} > $report_dir/${name}_setup_paths.rpt
  report_checks -scenes $name -path_delay min -group_path_count 5 -format end > $report_dir/${name}_hold_ends.rpt
  report_check_types -scenes $name -violators -max_slew -max_capacitance -max_fanout > $report_dir/${name}_limits.rpt
}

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
set slews [open $report_dir/sram_pin_slew.rpt w]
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
set summary [open $report_dir/placed.rpt a]
puts $summary [format "sram_address_mask_pins %d over_0.04ns %d worst_ns %.3f at %s" [llength $pins] $over [expr {$worst * 1e9}] $worst_pin]
close $summary

# Congestion by a global route estimate, which is not saved
file delete $report_dir/congestion.rpt
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
set summary [open $report_dir/placed.rpt a]
puts $summary "global route estimate: see [file tail $report_dir]/congestion.rpt and the log"
close $summary
