# ECO on the routed design: drivers of slow nets at ss upsized in place, and a buffer on presetn.
# No buffers on the slow nets, so no new nets; only the cells changed move, and only their nets are routed again.

source flow/common.tcl
set ::clock_tree_built 1
load_design $::env(STAGE_DIR)/9_route.odb

set block [ord::get_db_block]

# ECO settings
set eco_slew_aim 0.85
set eco_rounds 2
set report_dir [file dirname $stage_dir]/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_placement_padding -masters $tie_master -left 1 -right 1

# SRAM input nets on the top layer keep below it, as in routing
proc sram_top_layer_nets {} {
  global sram_clock_pins signal_layer_max
  set nets {}
  foreach inst [sram_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] in $sram_clock_pins} continue
      set layers {}
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
      }
      if {$signal_layer_max in $layers} { lappend nets [$net getName] }
    }
  }
  return [lsort -unique $nets]
}
proc keep_sram_nets_low {} {
  global signal_layer_min signal_layer_max sram_net_layer_max
  set nets [sram_top_layer_nets]
  puts "SRAM input nets below $signal_layer_max: [llength $nets]"
  keep_net_layers $signal_layer_min-$sram_net_layer_max $nets
}

# Parasitics at ss as sign-off extracts them, read into the slow scenes alone
source flow/extraction.tcl
source flow/trunk_repair.tcl
source flow/decap.tcl
set slow_scenes {}
foreach mode $modes { lappend slow_scenes ${mode}_slow }

# Pins over a slew limit at ss, as {pin slew limit}
proc slew_violators {} {
  global slow_scenes
  set found {}
  foreach scene $slow_scenes {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $scene
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[string match *VIOLATED* $line]} {
        lassign $line pin limit slew
        if {![dict exists $found $pin] || [lindex [dict get $found $pin] 0] < $slew} {
          dict set found $pin [list $slew $limit]
        }
      }
    }
  }
  return $found
}

# Data path limit held to the ECO's aim at ss, so that the ECO keeps a margin below 1.0 ns
proc aim_slew {value} {
  global slow_scenes
  foreach scene $slow_scenes {
    set_mode $scene
    set_max_transition $value [current_design]
    set_max_transition $value -data_path [all_clocks]
  }
}

# Next drive of the same cell, or "" at the largest
proc next_drive {master} {
  global dont_use_cells
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} { return "" }
  foreach size {1 2 4 6 8 12 16} {
    if {$size <= $drive} continue
    set name ${base}_$size
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    set banned 0
    foreach pattern $dont_use_cells { if {[string match $pattern $name]} { set banned 1 } }
    if {!$banned} { return $name }
  }
  return ""
}

# Drivers of the nets over the aim, upsized one step at a time on the extracted wires
proc upsize_slow_drivers {} {
  global eco_slew_aim
  set block [ord::get_db_block]
  set resized {}
  for {set step 1} {$step <= 8} {incr step} {
    set changed 0
    dict for {pin values} [slew_violators] {
      lassign $values slew limit
      if {$limit < $eco_slew_aim} continue
      set dbnet [[$block findITerm $pin] getNet]
      set driver ""
      foreach iterm [$dbnet getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} {
        puts "eco: $pin $slew ns, net [$dbnet getName] has no cell driver"
        continue
      }
      if {[dict exists $resized [$driver getName]] && [dict get $resized [$driver getName]] == $step} continue
      set master [[$driver getMaster] getName]
      set bigger [next_drive $master]
      if {$bigger eq ""} {
        puts "eco: $pin $slew ns, driver [$driver getName] already $master"
        continue
      }
      puts "eco: $pin $slew ns on [$dbnet getName], [$driver getName] $master -> $bigger"
      replace_cell [$driver getName] $bigger
      dict set resized [$driver getName] $step
      incr changed
    }
    if {!$changed} break
  }
  return [dict keys $resized]
}

# Cells as they stand, to find what the ECO touches
proc net_names {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
  }
  return $names
}

set trunks {}
dict for {name kinds} [clock_tree_nets] {
  if {[lindex $kinds 0] eq "trunk"} { lappend trunks $name }
}

set aim $eco_slew_aim
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_corner slow $stage_dir
  aim_slew $aim
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [net_names $inst]]
  }

  global_route -start_incremental

  # Upsized drivers of the slow nets
  set resized [upsize_slow_drivers]

  # Buffer of presetn, by the pin
  set port [$block findBTerm presetn]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1 || ![string match *__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set box [$port getBBox]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu)}]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$port_net getName] -buffer_name presetn_port \
      -net_name presetn_port -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set_dont_touch $buffer
    puts "eco: presetn buffered by [get_full_name $buffer]"
  }

  # Only new and resized cells move in legalisation
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  if {![llength $changed]} {
    global_route -end_incremental
    puts "eco round $round: nothing to change"
    break
  }
  remove_fillers
  remove_decap
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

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
  puts "eco round $round: [llength $changed] cells new or resized, [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
  keep_sram_nets_low
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -first_nets $trunks -verbose 1

  # Rerouted neighbours can narrow a trunk beside them, as in the routing stage
  repair_trunks $trunks
  place_decap_and_fill $report_dir/decap.rpt
}

# Second cuts at the clock drivers' outputs, in a revision whose settings name their cut layers
if {[info exists clock_cut_layers]} {
  source flow/clock_cuts.tcl
  add_clock_cuts $report_dir/clock_cuts.rpt
}

check_placement -verbose -report_file_name $stage_dir/eco_placement_faults.rpt
check_antennas -report_file $report_dir/eco_antennas.rpt

# The database and DEF are written before the check's extraction
save_stage 10_eco
write_verilog $stage_dir/10_eco.v

# Slew at ss on the ECO's wires
extract_corner slow $stage_dir
aim_slew 1.0
set over [slew_violators]
set data 0
dict for {pin values} $over { if {[lindex $values 1] >= 1.0} { incr data } }
set handle [open $report_dir/eco_slew.rpt w]
puts $handle "pins over the 1.0 ns data limit at ss, max rules and cut resistance: $data"
dict for {pin values} $over { puts $handle "$pin [lindex $values 0] ns (at most [lindex $values 1])" }
close $handle
puts "eco: $data pins over the 1.0 ns data limit at ss"
