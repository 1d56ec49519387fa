# Planned trees in a stage: levels, cells, transitions and settle time at ss. REPORT_TREES=reset
# reports the domain resets, with their recovery and removal slack, instead of the test controls.

source flow/common.tcl
source flow/test_trees.tcl
set stage $::env(REPORT_STAGE)
set kind [expr {[info exists ::env(REPORT_TREES)] ? $::env(REPORT_TREES) : "test"}]
set ::clock_tree_built [expr {[scan $stage %d] >= 8}]
load_design $::env(STAGE_DIR)/$stage.odb
set block [ord::get_db_block]

# Both controls switch here, as they do between shift and capture. They are freed ahead of the
# parasitics, which are not estimated for nets held constant.
# The shift scene gives each port an input delay, so arrivals count from a known time.
# The resets are timed in the functional mode, where the constraints hold the test controls at 0.
if {$kind eq "test"} {
  release_test_controls
  set scene shift_slow
} else {
  set scene func_slow
}

# Parasitics: extracted once the stage is routed, else estimated from the placement
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set routed [expr {[[[$block findBTerm [lindex $test_ports 0]] getNet] getWire] ne "NULL"}]
if {$routed} {
  source flow/extraction.tcl
  dict for {corner name} $corners {
    extract_corner $corner $stage_dir
  }
} else {
  estimate_parasitics -placement
}

# Late arrival of a pin, the worse of rise and fall
proc late_arrival {scene pin} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  set late {}
  foreach {match value} [regexp -all -inline {[rf] [-0-9.]+:([-0-9.]+)} $text] { lappend late $value }
  if {![llength $late]} { error "test tree report: no arrival at [get_full_name $pin] in $scene" }
  tcl::mathfunc::max {*}$late
}

# Greatest slew of a pin in any scene, which is that at ss
proc late_slew {pin} {
  set slew [sta::Pin_slew $pin max]
  expr {$slew * 1e9}
}

set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "[file dirname $stage_dir]/reports"}]
file mkdir $report_dir
set report [open $report_dir/${kind}_trees_$stage.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "stage $stage, [expr {$routed ? "extracted" : "estimated"}] parasitics, scene $scene"

# Cells of a tree by depth from its source net, and its loads as {pin depth}
proc tree_by_depth {net} {
  set pending [list [list $net 0]]
  set cells_at {}
  set loads {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [get_property $cell ref_name]]} {
        lappend loads [list $pin $depth]
        continue
      }
      dict lappend cells_at [expr {$depth + 1}] $cell
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} { lappend pending [list $next [expr {$depth + 1}]] }
      }
    }
  }
  list $cells_at $loads
}

# Levels, cells and the latest and steepest loads of one tree, arrivals counted from start
proc report_tree {label net start} {
  global scene
  lassign [tree_by_depth $net] cells_at loads
  set depths [lsort -unique -integer [lmap load $loads {lindex $load 1}]]
  set buffers [tcl::mathop::+ 0 {*}[lmap {depth cells} $cells_at {llength $cells}]]
  say [format "%s: %d loads, %d buffers and inverters, levels %s" $label [llength $loads] $buffers \
    [expr {[llength $depths] == 1 ? $depths : "[lindex $depths 0] to [lindex $depths end]"}]]

  # Each level: cells, widest fanout, worst transition at the pins it drives
  set marked 0
  dict for {depth cells} $cells_at {
    set masters {}
    set widest 0
    set worst 0.0
    foreach cell $cells {
      dict incr masters [string map {sky130_fd_sc_hd__ {}} [get_property $cell ref_name]]
      if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} { incr marked }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set sinks [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]
        set widest [expr {max($widest, [llength $sinks])}]
        foreach pin $sinks {
          set worst [expr {max($worst, [late_slew $pin])}]
        }
      }
    }
    set names [lmap {master count} $masters { string cat "$count $master" }]
    say [format "  level %d: %s, fanout up to %d, worst transition %.3f ns" $depth [join $names {, }] $widest $worst]
  }
  say "  marked dont_touch: $marked of $buffers cells"

  # Settle time and the worst load
  set latest -inf
  set steepest 0.0
  foreach load $loads {
    set pin [lindex $load 0]
    set arrival [late_arrival $scene $pin]
    set slew [late_slew $pin]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
      set latest_slew $slew
    }
    if {$slew > $steepest} {
      set steepest $slew
      set steepest_pin [get_full_name $pin]
    }
  }
  say [format "  settle time %.3f ns, last load %s, transition there %.3f ns" \
    [expr {$latest - $start}] $latest_pin $latest_slew]
  say [format "  worst load transition %.3f ns at %s" $steepest $steepest_pin]
  return [lmap load $loads {lindex $load 0}]
}

# Worst slack of the checks at pins in a scene, as {slack endpoint}, or nothing where none is timed
proc worst_check {scene delay pins} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $delay -to $pins -group_path_count 1 -digits 3
  }
  set worst {}
  foreach block [lrange [split [regsub -all {\nStartpoint: } \n$text "\x01"] \x01] 1 end] {
    if {![regexp -line {^Endpoint: (\S+)} $block -> endpoint]} { error "path without an endpoint in $scene" }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $block -> slack]} { error "path without a slack in $scene" }
    if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $endpoint] }
  }
  return $worst
}

if {$kind eq "test"} {
  foreach port $test_ports {
    report_tree $port [get_nets -of_objects [get_ports $port]] [late_arrival $scene [get_ports $port]]
  }
}

# Reset trees: settle time from the clock edge at the flop that drives the bypass, recovery at ss and
# removal at ff in both modes
if {$kind eq "reset"} {
  set async {}
  foreach pin [all_registers -async_pins] { dict set async [get_full_name $pin] 1 }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
  foreach {port sync} $reset_trees {
    lassign [reset_tree_source $sync] db_net bypass flop
    foreach iterm [$bypass getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set net [get_nets -of_objects [sta::db_to_sta_pin $iterm]] }
    }
    foreach iterm [$flop getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      if {[dict exists $clock_pins [get_full_name $pin]]} { set clock_pin $pin }
    }
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $clock_pin }
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> edge]} { error "no rising clock at [get_full_name $clock_pin]" }

    set pins [report_tree "$port, [get_full_name $net] behind $sync" $net $edge]
    say "  settle time counted from the clock edge at [get_full_name $clock_pin]"
    set reset_pins {}
    foreach pin $pins {
      if {[dict exists $async [get_full_name $pin]]} { lappend reset_pins $pin }
    }
    if {![llength $reset_pins]} { error "reset tree $port reaches no reset pin" }
    say "  reset pins among the loads: [llength $reset_pins]"
    foreach {mode corner check delay} {func slow recovery max func fast removal min shift slow recovery max shift fast removal min} {
      set worst [worst_check ${mode}_$corner $delay $reset_pins]
      if {![llength $worst]} {
        say "  $check at $corner, $mode: not timed, the constraints hold the reset constant"
        continue
      }
      say [format "  %s at %s, %s: slack %.3f ns at %s" $check $corner $mode {*}$worst]
    }
  }
}
close $report
