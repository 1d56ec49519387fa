# Timing of the final layout at one corner, as it is and with the late derate of each cell's supply drop

set library_corner $::env(DROOP_CORNER)
set mode [expr {[info exists ::env(DROOP_MODE)] ? $::env(DROOP_MODE) : "func"}]
if {$mode ni {func shift}} { error "DROOP_MODE $mode is neither func nor shift" }
switch -glob -- $library_corner {
  ss_* { set delay max; set check setup; set factor_column k_ss; set drop_column drop_ss_mv }
  ff_* { set delay min; set check hold; set factor_column k_ff; set drop_column drop_ff_mv }
  default { error "corner $library_corner is neither ss nor ff" }
}

# The other check at this corner, where it is asked for: hold at ss in scan shift
if {[info exists ::env(DROOP_CHECK)] && $::env(DROOP_CHECK) ne ""} {
  switch -- $::env(DROOP_CHECK) {
    setup { set delay max; set check setup }
    hold { set delay min; set check hold }
    default { puts "FAIL: check $::env(DROOP_CHECK) is neither setup nor hold"; exit 2 }
  }
}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library_corner.lib
foreach file [list $cell_lib $::env(SRAM_LIB) $::env(SRAM_LEF) $::env(DROOP_NETLIST) $::env(DROOP_SPEF) \
  $::env(DROOP_FACTORS)] {
  if {![file readable $file]} { puts "FAIL: $file is missing"; exit 2 }
}

# Views, netlist and parasitics
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_verilog $::env(DROOP_NETLIST)
link_design ofe
read_spef $::env(DROOP_SPEF)

# Constraints of the mode with this corner's Grade 1 derates, behind the clock tree
set ::env(SIGNOFF_CORNER) $library_corner
set ::clock_tree_built 1
read_sdc constraints/ofe_$mode.sdc
if {![info exists ::cell_late]} { puts "FAIL: the constraints set no late cell derate"; exit 2 }

# Every instance by its full name
set cells {}
foreach cell [get_cells *] {
  dict set cells [get_full_name $cell] $cell
}

# Factors of the instances with a supply drop
set factors {}
set drops {}
set region {}
set handle [open $::env(DROOP_FACTORS)]
set header [split [gets $handle] \t]
while {[gets $handle line] >= 0} {
  set row {}
  foreach column $header value [split $line \t] { dict set row $column $value }
  set name [dict get $row instance]
  dict set factors $name [dict get $row $factor_column]
  dict set drops $name [dict get $row $drop_column]
  if {[dict get $row unit] in {lanes window}} { lappend region [dict get $cells $name] }
}
close $handle
if {![llength $region]} { puts "FAIL: no instance of the lanes or window in the drop table"; exit 2 }

# Worst path of the check, over the design or through the given cells, as report_checks prints it
proc worst_path {through} {
  set options [expr {[llength $through] ? [list -through $through] : {}}]
  set ends [find_timing_paths -path_delay $::delay -group_path_count 1 {*}$options]
  if {![llength $ends]} { error "no timed $::check path" }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  lappend options -from [get_property $worst startpoint] -to [get_property $worst endpoint]
  with_output_to_variable text {
    report_checks -path_delay $::delay -format full_clock_expanded -fields {slew cap} -digits 3 {*}$options
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "report_checks gave no slack: [string range $text 0 300]"
  }
  return [list slack $slack text $text]
}

# Cells of a reported path with their drop and factor, once each in path order
proc path_cells {text} {
  set lines {}
  set seen {}
  foreach line [split $text \n] {
    if {![regexp {[\^v]\s+(\S+)/\S+\s+\((\S+)\)\s*$} $line -> instance master]} continue
    if {[dict exists $seen $instance]} continue
    dict set seen $instance 1
    set drop -
    set factor -
    if {[dict exists $::factors $instance]} {
      set drop [dict get $::drops $instance]
      set factor [dict get $::factors $instance]
    }
    lappend lines [format "  %-56s %-24s %6s %8s" $instance [string map {sky130_fd_sc_hd__ {}} $master] $drop $factor]
  }
  return [join $lines \n]
}

set scopes [list design {} "lanes and window" $region]

# Shift paths
# In shift every scan flop takes its scan input, and the path from the flop before it in the chain is
# the short one that hold depends on.
if {$mode eq "shift"} {
  set scan_inputs [get_pins -hierarchical */SCD]
  if {![llength $scan_inputs]} { puts "FAIL: no scan input pin in the netlist"; exit 2 }
  lappend scopes "scan inputs" $scan_inputs
}

set before {}
foreach {scope through} $scopes {
  dict set before $scope [worst_path $through]
}

# Droop derate
# An instance derate replaces the design's late cell derate, so the value set is the Grade 1 derate
# times k. Only the late side changes, on clock and data cells alike. Setup then sees a slower launch
# clock and data path but not the slower capture clock that would give slack back, and hold sees a
# slower capture clock but not the slower launch clock and data, so both checks are pessimistic.
set groups {}
dict for {name factor} $factors {
  dict lappend groups [format %.4f [expr {$::cell_late * $factor}]] [dict get $cells $name]
}
dict for {derate members} $groups {
  set_timing_derate -late $derate -cell_delay $members
}

set after {}
foreach {scope through} $scopes {
  dict set after $scope [worst_path $through]
}

# Report
set report [open $::env(DROOP_REPORT) w]
puts $report "Droop timing at $library_corner, $check check, [dict get {func functional shift "scan shift"} $mode] mode"
puts $report "netlist $::env(DROOP_NETLIST), parasitics $::env(DROOP_SPEF), factors $::env(DROOP_FACTORS)"
puts $report "late cell derate $::cell_late times k on [dict size $factors] instances with a supply drop\
  ([llength $region] of them in the lanes and window), SRAMs at their own derate"
puts $report ""
puts $report [format "%-18s %10s %10s %10s" scope before after change]
set failed 0
foreach {scope through} $scopes {
  set slack_before [dict get $before $scope slack]
  set slack_after [dict get $after $scope slack]
  puts $report [format "%-18s %10.3f %10.3f %10.3f" $scope $slack_before $slack_after \
    [expr {$slack_after - $slack_before}]]
  if {$slack_after < 0} { set failed 1 }
}
foreach {scope through} $scopes {
  foreach {label paths} [list "before the drop" $before "with the drop" $after] {
    puts $report "\n== $check, $scope, $label\n"
    puts $report [string trimright [dict get $paths $scope text]]
    puts $report "\ncells of the path, with static drop and droop together (mV) and factor k:"
    puts $report [path_cells [dict get $paths $scope text]]
  }
}
close $report

foreach {scope through} $scopes {
  puts [format "%s %s %s: slack %.3f ns before the drop, %.3f ns after" $library_corner $check $scope \
    [dict get $before $scope slack] [dict get $after $scope slack]]
}
if {$failed} {
  puts "FAIL: negative $check slack with the drop at $library_corner"
  exit 1
}
