# Timing of the final layout at one corner: worst paths by group, port budgets, clock latency and slew

source flow/common.tcl
source flow/extraction.tcl

# One corner in the session, so that latencies of different corners never mix
set library_corner $::env(REPORT_CORNER)
switch -glob -- $library_corner {
  ss_* { set corner slow }
  tt_* { set corner typical }
  ff_* { set corner fast }
  default { error "corner $library_corner is neither ss, tt nor ff" }
}
set corners [list $corner $library_corner]
set stage $::env(REPORT_STAGE)
set report_dir $::env(REPORT_DIR)
set tag [string range $library_corner 0 1]
set ::clock_tree_built 1
load_design $stage_dir/$stage.odb

# Parasitics, then the constraints again, so that the port budgets count from the mean clock arrival
# on the extracted wires, as sign-off times them
extract_corner $corner $report_dir
read_constraints

set report [open $report_dir/timing_$tag.rpt w]
set paths [open $report_dir/paths_$tag.rpt w]
puts $report "Final layout, stage $stage, corner $library_corner, modes $modes"
puts $report "Parasitics extracted with [file tail [dict get $corner_extraction_rules $corner]] and cut resistances\
  ([join $extraction_cut_resistance { }]) ohms; constraints read after the extraction. Times in ns."
puts $paths "Worst path of each group at $library_corner, as the timer reports it"

# Worst path among those that report_checks gives for a group, parsed from its text.
# Returns a dict of the path, or an empty one where no path is timed.
proc worst_path {scene delay arguments} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $delay -group_path_count 1 -fields {fanout cap slew} \
      -digits 3 {*}$arguments
  }
  set worst {}
  foreach block [split [regsub -all {\nStartpoint: } \n$text "\x01Startpoint: "] \x01] {
    if {![string match "Startpoint: *" $block]} continue
    set path [parse_path $block]
    if {![dict size $worst] || [dict get $path slack] < [dict get $worst slack]} { set worst $path }
  }
  if {![dict size $worst] && ![regexp {No paths found} $text] && [string trim $text] ne ""} {
    error "report_checks gave text with no path in it: [string range $text 0 300]"
  }
  return $worst
}

# Startpoint, endpoint, slack, clock latencies and stages of one path of report_checks
proc parse_path {block} {
  foreach key {Startpoint Endpoint {Path Group}} {
    if {![regexp -line "^$key: (\\S+)" $block -> value]} { error "path without $key: [string range $block 0 300]" }
    dict set path [string map {{ } _} $key] $value
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
    error "path without a slack: [string range $block 0 300]"
  }
  dict set path slack $slack
  dict set path text $block
  set latencies {}
  set stages {}
  set arrival ""
  foreach line [split $block \n] {
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} { lappend latencies $delay }
    if {$arrival ne ""} continue
    if {[regexp {(-?[0-9.]+)\s+data arrival time} $line -> arrival]} continue
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(([^)]*)\)\s*$} $line -> delay time pin cell]} {
      lappend stages [list $pin $cell $delay $time]
    }
  }
  if {$arrival eq "" || ![llength $stages]} { error "path without data stages: [string range $block 0 300]" }
  lassign [lindex $stages 0] pin cell delay time
  dict set path data_delay [expr {$arrival - ($time - $delay)}]
  dict set path stages $stages
  dict set path latencies $latencies
  return $path
}

# One line for the path, to the pin that ends it, and one for its five largest stages in path order
proc path_lines {path} {
  lassign [concat [dict get $path latencies] - -] launch capture
  set stages [dict get $path stages]
  set timed [lsearch -all -inline -not -regexp -index 2 $stages {^-?0?\.0+$}]
  set largest [lrange [lsort -real -decreasing -index 2 $timed] 0 4]
  set main {}
  foreach stage $stages {
    lassign $stage pin cell delay
    if {$stage in $largest} { lappend main "$pin [string map {sky130_fd_sc_hd__ {}} $cell] $delay" }
  }
  list "[dict get $path Startpoint] -> [lindex $stages end 0] ([dict get $path Path_Group])" \
    [format "launch %s, data %.3f in %d stages, capture %s; largest: %s" $launch [dict get $path data_delay] \
      [llength $stages] $capture [join $main {, }]]
}

# Path groups
# The timer counts the SRAMs among the registers, so their pins are taken out of the register groups,
# and the reset pins out of the data pins.
set sram_inputs {}
set sram_clocks {}
set srams {}
foreach inst [sram_instances] {
  set name [string map {\\ {}} [$inst getName]]
  dict set srams $name 1
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[lindex [split [get_full_name $pin] /] end] in $sram_clock_pins} {
      lappend sram_clocks $pin
    } elseif {[get_nets -quiet -of_objects $pin] ne ""} {
      lappend sram_inputs $pin
    }
  }
}
proc register_pins {kind args} {
  global srams
  set reset {}
  if {$kind eq "data"} {
    foreach pin [all_registers {*}$args -async_pins] { dict set reset [get_full_name $pin] 1 }
  }
  set found {}
  foreach pin [all_registers {*}$args -${kind}_pins] {
    set name [get_full_name $pin]
    if {![dict exists $srams [file dirname $name]] && ![dict exists $reset $name]} { lappend found $pin }
  }
  return $found
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_ports} { lappend data_inputs $port }
}
set pin_groups [list \
  "clk registers" [list -from [register_pins clock -clock clk] -to [register_pins data -clock clk]] \
  "pclk registers" [list -from [register_pins clock -clock pclk] -to [register_pins data -clock pclk]] \
  "inputs to registers" [list -from $data_inputs -to [register_pins data]] \
  "registers to outputs" [list -from [register_pins clock] -to [all_outputs]]]
set macro_groups [list \
  "into SRAM pins" [list -to $sram_inputs] \
  "out of SRAM pins" [list -from $sram_clocks] \
  "reset inputs" [list -from [get_ports $reset_ports]] \
  "reset pins of registers" [list -to [all_registers -async_pins]]]

puts $report ""
puts $report "Worst paths by group"
puts $report [format "%-6s %-6s %-24s %9s  %s" mode check group slack path]
foreach mode $modes {
  set scene ${mode}_$corner

  # Clocks are objects of their mode, so the crossings are found again in each
  set_mode $scene
  set groups [concat $pin_groups [list \
    "clk to pclk" [list -from [get_clocks clk] -to [get_clocks pclk]] \
    "pclk to clk" [list -from [get_clocks pclk] -to [get_clocks clk]]] $macro_groups]
  foreach {check delay} {setup max hold min} {
    foreach {group arguments} $groups {
      set path [worst_path $scene $delay $arguments]
      if {![dict size $path]} {
        puts $report [format "%-6s %-6s %-24s %9s  %s" $mode $check $group - "no timed path"]
        continue
      }
      lassign [path_lines $path] first second
      puts $report [format "%-6s %-6s %-24s %9.3f  %s" $mode $check $group [dict get $path slack] $first]
      puts $report [format "%49s%s" "" $second]
      puts $paths "\n== $mode $check, $group\n"
      puts $paths [string trimright [dict get $path text]]
    }
  }
}

# Port budgets: our side of each port group, from the mean clock arrival
set budgets [list \
  func [list \
    "grid in" $grid_inputs from 7.15 \
    grid_ready $grid_outputs to 7.15 \
    flow_ready $flow_inputs from 5.85 \
    "flow out" $flow_outputs to 5.85 \
    "APB in" $apb_inputs from 13.65 \
    "APB out, irq" $apb_outputs to 13.65 \
    "scan in, clk" $scan_clk_inputs from 7.15 \
    "scan out, clk" $scan_clk_outputs to 7.15 \
    "scan in, pclk" $scan_pclk_inputs from 19.65 \
    "scan out, pclk" $scan_pclk_outputs to 19.65] \
  shift [list \
    "inputs, clk" [concat $grid_inputs $flow_inputs $scan_clk_inputs] from 29.65 \
    "outputs, clk" [concat $grid_outputs $flow_outputs $scan_clk_outputs] to 29.65 \
    "inputs, pclk" [concat $apb_inputs $scan_pclk_inputs] from 29.65 \
    "outputs, pclk" [concat $apb_outputs $scan_pclk_outputs] to 29.65]]
puts $report ""
puts $report "Port budgets: worst setup slack of each port group, and the share of the budget used inside"
puts $report [format "%-6s %-16s %7s %7s %7s  %s" mode ports budget slack used path]
dict for {mode rows} $budgets {
  foreach {label ports direction budget} $rows {
    set path [worst_path ${mode}_$corner max [list -$direction [get_ports $ports]]]
    if {![dict size $path]} { error "no timed path $direction $label in $mode" }
    set slack [dict get $path slack]
    puts $report [format "%-6s %-16s %7.2f %7.3f %7.3f  %s -> %s" $mode $label $budget $slack \
      [expr {$budget - $slack}] [dict get $path Startpoint] [dict get $path Endpoint]]
  }
}
close $paths

# Clock latency: the rising edge at each sink, early and late
proc arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}
proc sinks {clock} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match *sdlclkp* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
      lappend registers $pin
    }
  }
  return $registers
}
puts $report ""
puts $report "Clock latency at the sinks, rising edge from the clock pin; mid is midway between early and late,"
puts $report "skew the spread of mid over the sinks"
puts $report [format "%-5s %-6s %-10s %6s %8s %8s %8s %8s %8s %7s" clock mode sinks count earliest latest \
  "least mid" "most mid" "mean mid" skew]
foreach clock {clk pclk} {
  set registers [sinks $clock]
  foreach mode $modes {
    set scene ${mode}_$corner
    foreach {label pins} [list registers $registers "SRAM pins" $sram_clocks] {
      set early {}
      set late {}
      set mid {}
      foreach pin $pins {
        set times [arrival $pin $scene $clock]
        if {![llength $times]} continue
        lappend early [lindex $times 0]
        lappend late [lindex $times 1]
        lappend mid [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
      }
      if {![llength $mid]} {
        if {$label eq "registers"} { error "$clock reaches no register in $mode" }
        continue
      }
      set least [tcl::mathfunc::min {*}$mid]
      set most [tcl::mathfunc::max {*}$mid]
      puts $report [format "%-5s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %7.3f" $clock $mode $label \
        [llength $mid] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $least $most \
        [expr {[tcl::mathop::+ {*}$mid] / [llength $mid]}] [expr {$most - $least}]]
    }
  }
}

# Slew: the highest at any data pin and at any pin of the clock trees, with the test controls free to
# switch, as for the limit reports
release_test_controls
set block [ord::get_db_block]
set clock_pins {}
foreach name [dict keys [clock_tree_nets]] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set clock_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] 1
  }
}
set worst [dict create data {0 none} clock {0 none}]
foreach pin [get_pins -hierarchical *] {
  set slew [sta::Pin_slew $pin max]
  set kind [expr {[dict exists $clock_pins [get_full_name $pin]] ? "clock" : "data"}]
  if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew [get_full_name $pin]] }
}
puts $report ""
puts $report "Highest slew, worst of the modes"
dict for {kind found} $worst {
  lassign $found slew pin
  puts $report [format "%-6s %7.3f at %s" $kind [expr {$slew * 1e9}] $pin]
}
close $report
puts "timing of $library_corner written to $report_dir/timing_$tag.rpt"
