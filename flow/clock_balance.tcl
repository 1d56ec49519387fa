# Balance of the routed clock trees

source flow/extraction.tcl

# The tree builder balances on placement estimates. Routed and extracted at ss, the trunk nets east of
# x = 2,000 um came out with about 1.6 times their estimated wire capacitance (west of it 1.2 times),
# so the lanes and the cost engine's east end arrived 0.25 to 0.45 ns late. The routed tree is evened
# out on wires extracted as sign-off extracts them at ss, and the touched nets are routed again. The
# repair goes by skew alone, so the hold repair on the extracted wires must follow it.
proc balance_clock_trees {route_options} {
  global clock_max_skew clock_max_slew clock_balance_rounds corner_extraction_rules extraction_cut_resistance
  global clock_trunk_rule clock_trunk_layers modes corners clock_balance_net_slew

  set block [ord::get_db_block]
  set before {}
  dict for {name kinds} [clock_tree_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }

  # Root and first level kept
  # Resized by the repair, a first-level buffer moved its input pin, and the root net to it was routed
  # again in steps along the south edge with a piece at the default width, which no later trunk repair
  # mended.
  set kept {}
  foreach port {clk pclk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set root [$iterm getInst]
      lappend kept $root
      foreach load [[[$root findITerm X] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} { lappend kept [$load getInst] }
      }
    }
  }
  foreach inst $kept { $inst setDoNotTouch 1 }

  # Hold and clock slew for the balance
  # The repair keeps every hold check that it finds met, and after the hold repair on the global routes
  # that stopped it after one round (0.6 ns of skew by its own count). Hold is repaired on the extracted
  # wires right after the balance, so for the balance alone the hold uncertainty is raised until every
  # check fails (one clk period), and the constraints are read again behind it. The clock net limit
  # is tightened for the balance alone: a clkbuf_16 that it made a clkbuf_8 drove 17 leaf buffers at
  # 0.51 ns on the finished layout.
  foreach mode $modes {
    dict for {corner name} $corners {
      set_mode ${mode}_$corner
      set_clock_uncertainty -hold [get_property [get_clocks clk] period] [all_clocks]
      set_max_transition $clock_balance_net_slew -clock_path [all_clocks]
    }
  }

  set kit_cut_resistance [set_cut_resistance $extraction_cut_resistance]
  balance_routed_clock $clock_max_skew $clock_max_slew $clock_balance_rounds \
    [dict get $corner_extraction_rules slow] $route_options
  set_cut_resistance $kit_cut_resistance
  read_constraints
  foreach inst $kept { $inst setDoNotTouch 0 }

  # Trunk nets at changed cells routed again
  # The repair routes the nets that it touches on the old global routes. Those trunks are routed again
  # from a new global route, with the trunk rule on any net that the repair turned into a trunk.
  set rerouted {}
  global_route -start_incremental
  dict for {name kinds} [clock_tree_nets] {
    if {[lindex $kinds 0] ne "trunk"} continue
    set net [$block findNet $name]
    set changed [expr {[$net getNonDefaultRule] eq "NULL"}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $before [$inst getName]] ||
          [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set changed 1
      }
    }
    if {!$changed} continue
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr $clock_trunk_rule -net $name
      keep_net_layers [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end] [get_nets $name]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
  }
  global_route -end_incremental
  puts "clock balance: [llength $rerouted] trunk nets routed again"
  if {[llength $rerouted]} {
    detailed_route {*}$route_options
  }

  fit_sram_clock_buffers $route_options
  reroute_narrowed_trunks $route_options
}

# Arrival of a rising clk edge at a pin at ss, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene func_slow -digits 4 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# SRAM clock buffers sized again on the balanced, extracted tree
# The balance evens out the register leaves but leaves the SRAM buffers as they are, and on the first
# balanced layout their pins lay 0.15 ns either side of the register mean. Each buffer takes the size
# whose pin arrival at ss lies nearest that mean within the clock slew aim, and its nets are routed
# again. Only sizes no wider than the cell in place are tried, because the rows around it are full
# (a clkbuf_8 in place of a clkbuf_4 found no legal site) and a smaller cell stays legal where it is.
proc fit_sram_clock_buffers {route_options} {
  global sram_clock_buffers sram_master clock_max_slew corner_extraction_rules extraction_cut_resistance
  set block [ord::get_db_block]

  set kit_cut_resistance [set_cut_resistance $extraction_cut_resistance]
  extract_parasitics -for_timing -ext_model_file [dict get $corner_extraction_rules slow]
  set_cut_resistance $kit_cut_resistance
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match *sdlclkp* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} continue
    set value [clock_arrival $pin]
    if {$value ne ""} { lappend arrivals $value }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clk register mean at ss, balanced: %.3f ns" $register_mean]

  global_route -start_incremental
  set changed {}
  foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} continue
    set net [[$buffer findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $sram_master]} { set sram_iterm $iterm }
    }
    set pin [get_pins [string map {\\ {}} [[$sram_iterm getInst] getName]]/[[$sram_iterm getMTerm] getName]]
    set original [[$buffer getMaster] getName]
    set best [list $original [expr {[clock_arrival $pin] - $register_mean}]]
    set width [[$buffer getMaster] getWidth]
    foreach master $sram_clock_buffers {
      if {[[[ord::get_db] findMaster $master] getWidth] > $width} continue
      replace_cell [$buffer getName] $master
      set miss [expr {[clock_arrival $pin] - $register_mean}]
      if {[get_property $pin slew_max_rise] <= $clock_max_slew && abs($miss) < abs([lindex $best 1])} {
        set best [list $master $miss]
      }
    }
    lassign $best master miss
    replace_cell [$buffer getName] $master
    puts [format "%s: %s, %+.3f ns from the register mean" [get_full_name $pin] $master $miss]
    if {$master ne $original} { lappend changed $buffer }
  }

  foreach buffer $changed {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  puts "SRAM clock buffers resized: [llength $changed]"
  if {[llength $changed]} {
    detailed_route {*}$route_options
  }
}

# Trunk wire narrowed where no other net is near
# After the balance some trunks came out with pieces of met3 at 0.3 um (the root net once, with no
# other net near), which the trunk repair, routing on the same guides, did not mend. Routed alone from a
# new global route, the root net came out whole, so each narrowed trunk and the nets beside it are
# routed again that way. The trunk repairs of the routing stage still follow.
proc reroute_narrowed_trunks {route_options} {
  global stage_dir tech_lef cell_lef sram_lef
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set layout $stage_dir/clock_balance_check.def
    set spots $stage_dir/clock_balance_spots.txt
    file delete $spots
    write_def $layout
    catch {exec python3 scripts/check_trunks.py --def $layout --rule constraints/grade1.tcl \
      --lef $tech_lef $cell_lef $sram_lef --spots $spots} result
    file delete $layout
    if {![file exists $spots]} { error "trunk check did not run: $result" }
    set handle [open $spots]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set narrowed {}
    set around {}
    foreach line $lines {
      if {$line eq ""} continue
      lappend narrowed [lindex $line 0]
      lappend around {*}[lrange $line 6 end]
    }
    puts "clock balance round $round: trunks narrowed: [lsort -unique $narrowed]"
    if {![llength $narrowed]} return
    global_route -start_incremental
    foreach name [lsort -unique [concat $narrowed $around]] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set first [lsort -unique $narrowed]
    foreach name [lindex $route_options [expr {[lsearch -exact $route_options -first_nets] + 1}]] {
      if {$name ni $first} { lappend first $name }
    }
    detailed_route {*}[dict replace $route_options -first_nets $first]
  }
}
