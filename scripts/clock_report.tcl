# Insertion delay and skew of the clock trees, over all registers and at the port registers

source flow/common.tcl
set stage $::env(CLOCK_STAGE)
set ::clock_tree_built 1
load_design $::env(STAGE_DIR)/$stage.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
if {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT)} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Latency of a rising edge at a clock pin, midway between early and late, in ns
proc latency {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# Spread of a set of latencies: count, least, most, mean, skew and the farthest from the mean
proc spread {values} {
  set count [llength $values]
  if {!$count} { return [list 0 0 0 0 0 0] }
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set off [expr {max($most - $mean, $mean - $least)}]
  return [list $count $least $most $mean [expr {$most - $least}] $off]
}

# Register and SRAM clock pins of each clock; clock gates are cells of the tree, not sinks
proc sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match *sdlclkp* $master]} continue
    if {$master eq $::sram_master} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# Registers on port paths: those that inputs reach and those that drive outputs, through logic
proc is_register {inst} {
  expr {[string match *__sdf* [[$inst getMaster] getName]] || [string match *__df* [[$inst getMaster] getName]]}
}
set block [ord::get_db_block]
set skipped [concat {clk pclk} $test_ports $reset_ports]
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $skipped || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set seen {}
  set pending [list $net]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      if {$input && [$iterm getIoType] ne "INPUT"} continue
      if {!$input && [$iterm getIoType] ne "OUTPUT"} continue
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        dict set port_cells [string map {\\ {}} [$inst getName]] 1
        continue
      }
      if {[$inst isBlock]} continue
      foreach other [$inst getITerms] {
        set wanted [expr {$input ? "OUTPUT" : "INPUT"}]
        if {[$other getIoType] eq $wanted && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
}

# SRAM clock pins on a clock; the timer does not count a macro among the registers
proc sram_clock_pins_of {clock} {
  set found {}
  foreach inst [sram_instances] {
    foreach name $::sram_clock_pins {
      set pin [get_pins [string map {\\ {}} [$inst getName]]/$name]
      if {[lsearch -exact [lmap c [get_property $pin clocks] { get_name $c }] $clock] >= 0} { lappend found $pin }
    }
  }
  return $found
}

# Cells of the tree above a clock pin, from its leaf driver up to the root, and the first clock gate
# on the way ("" when ungated)
set tree_paths {}
proc tree_path {pin} {
  global tree_paths
  set block [ord::get_db_block]
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} { return [list {} ""] }
  set key [$net getName]
  if {[dict exists $tree_paths $key]} { return [dict get $tree_paths $key] }
  set cells {}
  set gate ""
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    lappend cells [$driver getName]
    set gated [string match *sdlclkp* [[$driver getMaster] getName]]
    if {$gated && $gate eq ""} { set gate [$driver getName] }
    set net [[$driver findITerm [expr {$gated ? "CLK" : "A"}]] getNet]
  }
  dict set tree_paths $key [list $cells $gate]
  return [list $cells $gate]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "stage $stage, parasitics $parasitics"
puts $report "latency: rising edge at the clock pin, midway between early and late, ns"
puts $report ""
puts $report [format "%-6s %-11s %-10s %6s %7s %7s %7s %7s %9s" clock scene sinks count least most mean skew off_mean]
set slow_latency {}
foreach clock {clk pclk} {
  lassign [sinks $clock] registers macros
  set period [get_property [get_clocks $clock] period]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set all {}
    set ports {}
    set ungated {}
    set gated {}
    foreach pin $registers {
      set value [latency $pin $scene $clock]
      if {$value eq ""} continue
      lappend all $value
      if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} { lappend ports $value }
      if {[lindex [tree_path $pin] 1] eq ""} { lappend ungated $value } else { lappend gated $value }
      if {$clock eq "clk" && $scene eq "func_slow"} { dict set slow_latency [get_full_name $pin] $value }
    }
    set sram {}
    foreach pin [concat $macros [sram_clock_pins_of $clock]] {
      set value [latency $pin $scene $clock]
      if {$value eq ""} continue
      lappend sram $value
      if {$clock eq "clk" && $scene eq "func_slow"} { dict set slow_latency [get_full_name $pin] $value }
    }
    # Sign-off takes the register and SRAM clock pins together
    set sinks [concat $all $sram]
    foreach {label values} [list registers $all ungated $ungated gated $gated port_regs $ports srams $sram \
      all_sinks $sinks] {
      if {![llength $values]} continue
      lassign [spread $values] count least most mean skew off
      puts $report [format "%-6s %-11s %-10s %6d %7.3f %7.3f %7.3f %7.3f %9.3f" \
        $clock $scene $label $count $least $most $mean $skew $off]
    }
    if {[llength $sram] && [llength $all]} {
      lassign [spread $all] count least most mean
      set early [expr {[tcl::mathfunc::min {*}$sram] - $mean}]
      set late [expr {[tcl::mathfunc::max {*}$sram] - $mean}]
      puts $report [format "%-6s %-11s %-10s SRAM clock pins from the register mean: %+.3f to %+.3f ns" $clock $scene "" $early $late]
    }
    if {[llength $ports]} {
      lassign [spread $ports] count least most mean skew off
      puts $report [format "%-6s %-11s %-10s port registers within %.3f ns of their mean, %.1f%% of the %.1f ns period" \
        $clock $scene "" $off [expr {100 * $off / $period}] $period]
    }
  }
}

# Clock path level by level, root pin to the latest and the earliest register of clk at ss
# Each line is one cell of the tree with its input-to-output delay, its output net's wire and the
# fanout, so that the insertion delay can be split into buffers, gates and wire.
proc clock_levels {clock_pin scene} {
  with_output_to_variable text {
    report_checks -from $clock_pin -scenes $scene -path_delay max -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 3
  }
  set lines {}
  set name [get_full_name $clock_pin]
  foreach line [split $text \n] {
    if {[regexp {[v^] } $line]} { lappend lines $line }
    if {[string first $name $line] >= 0} break
  }
  return $lines
}
lassign [sinks clk] registers macros
set slow [lindex [lmap scene [sta::scenes] { $scene name }] [lsearch -glob [lmap scene [sta::scenes] { $scene name }] func_slow]]
set latest {}
set earliest {}
foreach pin $registers {
  set value [latency $pin $slow clk]
  if {$value eq ""} continue
  if {$latest eq "" || $value > [lindex $latest 1]} { set latest [list $pin $value] }
  if {$earliest eq "" || $value < [lindex $earliest 1]} { set earliest [list $pin $value] }
}
foreach {label found} [list latest $latest earliest $earliest] {
  lassign $found pin value
  set cell [get_cells -of_objects $pin]
  lassign [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $report ""
  puts $report [format "clk path to the %s register at ss, %s at (%.0f, %.0f) um, %.3f ns" $label \
    [get_full_name $pin] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $value]
  puts $report "fanout    cap   slew  delay   time  pin"
  foreach line [clock_levels $pin $slow] {
    puts $report $line
  }
}

# Groups of clk sinks at ss: each clock gate's registers, the ungated ones, the SRAM clock pins, and the
# branches two levels below the root buffer
proc group_line {label values} {
  lassign [spread $values] count least most mean skew
  return [format "%-36s %6d %7.3f %7.3f %7.3f %7.3f" $label $count $least $most $mean $skew]
}
set by_gate {}
set by_branch {}
set by_leaf {}
dict for {name value} $slow_latency {
  set pin [get_pins $name]
  lassign [tree_path $pin] cells gate
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {$master eq $sram_master} {
    set gate "SRAM clock pins"
  } elseif {$gate eq ""} {
    set gate ungated
  }
  dict lappend by_gate $gate $value
  set depth [llength $cells]
  dict lappend by_branch "[lindex $cells end-2] (depth $depth)" $value
  dict lappend by_leaf [lindex $cells 0] $value
}
puts $report ""
puts $report "clk sinks at ss by group"
puts $report [format "%-36s %6s %7s %7s %7s %7s" group count least most mean skew]
foreach gate [lsort [dict keys $by_gate]] {
  puts $report [group_line $gate [dict get $by_gate $gate]]
}
puts $report ""
puts $report "clk sinks at ss by the branch two levels below the root buffer, and depth in cells"
foreach branch [lsort [dict keys $by_branch]] {
  puts $report [group_line $branch [dict get $by_branch $branch]]
}
set leaves [lsort -real -index 1 [lmap leaf [dict keys $by_leaf] {
  list $leaf [lindex [spread [dict get $by_leaf $leaf]] 3]
}]]
puts $report ""
puts $report "earliest and latest clk leaves at ss, by the mean of their pins"
foreach item [concat [lrange $leaves 0 4] [lrange $leaves end-4 end]] {
  lassign $item leaf mean
  set inst [$block findInst $leaf]
  lassign [$inst getLocation] x y
  puts $report [format "%-36s %-28s %4d pins  %7.3f  at (%.0f, %.0f) um" $leaf [[$inst getMaster] getName] \
    [llength [dict get $by_leaf $leaf]] $mean [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Skew as the timer sees it on paths, CRPR and uncertainty included
puts $report ""
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  with_output_to_variable text { report_clock_skew -scenes $scene -digits 3 }
  puts $report "setup skew, $scene"
  puts $report $text
  with_output_to_variable text { report_clock_skew -hold -scenes $scene -digits 3 }
  puts $report "hold skew, $scene"
  puts $report $text
}

# Scan enable tree
set level 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
set buffers 0
set pins 0
set widest 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      } else {
        incr pins
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set nets $next
  if {[llength $nets]} { incr level }
}
puts $report "scan enable tree: $buffers buffers in $level levels, $pins pins, largest fanout $widest"
close $report
