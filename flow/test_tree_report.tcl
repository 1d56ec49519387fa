# Trees of the test controls in a stage: levels, cells, transitions and settle time at ss

source flow/common.tcl
set stage $::env(REPORT_STAGE)
set ::clock_tree_built [expr {[scan $stage %d] >= 8}]
load_design $::env(STAGE_DIR)/$stage.odb
set block [ord::get_db_block]

# Both controls switch here, as they do between shift and capture. They are freed ahead of the
# parasitics, which are not estimated for nets held constant.
# The shift scene gives each port an input delay, so arrivals count from a known time.
release_test_controls
set scene shift_slow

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
set report [open $report_dir/test_trees_$stage.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "stage $stage, [expr {$routed ? "extracted" : "estimated"}] parasitics, scene $scene"

foreach port $test_ports {

  # Cells by depth from the port
  set pending [list [list [get_nets -of_objects [get_ports $port]] 0]]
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
  set depths [lsort -unique -integer [lmap load $loads {lindex $load 1}]]
  set buffers [tcl::mathop::+ 0 {*}[lmap {depth cells} $cells_at {llength $cells}]]
  say [format "%s: %d loads, %d buffers and inverters, levels %s" $port [llength $loads] $buffers \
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
  set start [late_arrival $scene [get_ports $port]]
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
}
close $report
