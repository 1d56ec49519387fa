# Fanout trees of scan_en and test_mode, planned by the location of their loads

# Buffers and inverters behind a net, with the other pins that they reach as {iterm parity}.
# Parity 1 marks a pin that sees the net inverted.
proc test_tree_cone {net} {
  set cells {}
  set nets {}
  set loads {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
        lappend loads [list $iterm $parity]
        continue
      }
      lappend cells $inst
      set inverted [expr {$parity ^ [string match *inv $kind]}]
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        lappend nets [$output getNet]
        lappend pending [list [$output getNet] $inverted]
      }
    }
  }
  return [list $cells $nets $loads]
}

# Centre of a pin's instance, in database units, moved out of any SRAM or hard blockage. Global
# placement leaves some registers over the SRAMs' edges, and legalization will put them beside the macro.
proc test_tree_point {iterm obstacles} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  concat [test_tree_free_spot $x $y $obstacles] [list $iterm]
}

proc test_tree_centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Groups of at most size points that lie within radius (Manhattan, from their centroid), made by
# halving each set along its longer side. The cut falls so that the halves need whole groups.
proc test_tree_groups {points size radius} {
  set count [llength $points]
  lassign [test_tree_centroid $points] x_mean y_mean
  set reach 0
  set xs {}
  set ys {}
  foreach point $points {
    lassign $point x y
    lappend xs $x
    lappend ys $y
    set reach [expr {max($reach, abs($x - $x_mean) + abs($y - $y_mean))}]
  }
  if {$count <= $size && $reach <= $radius} { return [list $points] }
  if {$count == 1} { return [list $points] }

  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {max(1, round($count * double($parts / 2) / $parts))}]
  concat [test_tree_groups [lrange $sorted 0 $cut-1] $size $radius] \
    [test_tree_groups [lrange $sorted $cut end] $size $radius]
}

# SRAMs with their halo, and the hard blockages (the keep-out), as boxes in database units
proc test_tree_obstacles {} {
  global sram_halo
  set block [ord::get_db_block]
  set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Nearest spot to x y that lies in the core and off the obstacles
proc test_tree_free_spot {x y obstacles} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  foreach box $obstacles {
    lassign $box x_low y_low x_high y_high
    if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
    set moves [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
      [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move distance new_x new_y
      if {$new_x >= [$core xMin] && $new_x <= [$core xMax] && $new_y >= [$core yMin] && $new_y <= [$core yMax]} {
        set x $new_x
        set y $new_y
        break
      }
    }
  }
  list $x $y
}

# Input and output pin names of a buffer or inverter master
proc test_tree_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { set input [$mterm getName] }
    if {[$mterm getIoType] eq "OUTPUT"} { set output [$mterm getName] }
  }
  list $input $output
}

# One cell at the centroid of each group, driving the group's pins, and moved off any obstacle.
# Returns the new cells' input pins as points.
proc test_tree_level {name cell groups obstacles} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "test tree: no cell $cell" }
  lassign [test_tree_pins $master] input output
  set width [$master getWidth]
  set height [$master getHeight]
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [test_tree_free_spot {*}[test_tree_centroid $group] $obstacles] x y
    set inst [odb::dbInst_create $block $master ${name}_$index]
    # Verilog and SPEF keep one name space for cells and nets, so the net gets a name of its own
    set net [odb::dbNet_create $block ${name}_net_$index]
    [$inst findITerm $output] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    lappend inputs [list $x $y [$inst findITerm $input]]
    incr index
  }
  return $inputs
}

# Fanout tree of the loads behind a net, named name_tree_LEVEL_INDEX. The buffers and inverters that
# earlier steps put behind the net are taken out, and the loads are grouped level by level from the
# leaves up to one cell, the last row of the table repeated up to that one. Leaves of pins that see the
# net inverted are inverters. Returns the top cell's input pin, left unconnected, and the level count.
proc build_fanout_tree {name net levels leaf_inverter} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set obstacles [test_tree_obstacles]

  # Present cone
  lassign [test_tree_cone $net] cells nets loads
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach inner $nets {
    if {[llength [$inner getBTerms]]} { error "tree $name: [$inner getName] behind [$net getName] drives a port" }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach inner [lsort -unique $nets] {
    odb::dbNet_destroy $inner
  }
  puts "tree $name: [llength $loads] loads, [llength $cells] buffers and inverters taken out"

  # Leaves, by polarity
  lassign [lindex $levels 0] cell size radius
  set sinks {}
  foreach parity {0 1} {
    set points {}
    foreach load $loads {
      if {[lindex $load 1] == $parity} { lappend points [test_tree_point [lindex $load 0] $obstacles] }
    }
    if {![llength $points]} continue
    set groups [test_tree_groups $points $size [expr {$radius * $dbu}]]
    set leaf_cell [expr {$parity ? $leaf_inverter : $cell}]
    set leaf_name [expr {$parity ? "${name}_tree_1_inverted" : "${name}_tree_1"}]
    lappend sinks {*}[test_tree_level $leaf_name $leaf_cell $groups $obstacles]
    puts "tree $name: level 1, [llength $points] pins in [llength $groups] groups of $leaf_cell"
  }

  # Upper levels
  set level 1
  while {[llength $sinks] > 1} {
    incr level
    lassign [lindex $levels [expr {min($level, [llength $levels]) - 1}]] cell size radius
    set groups [test_tree_groups $sinks $size [expr {$radius * $dbu}]]
    if {[llength $groups] >= [llength $sinks]} { error "tree $name: level $level does not narrow" }
    puts "tree $name: level $level, [llength $sinks] pins in [llength $groups] groups of $cell"
    set sinks [test_tree_level ${name}_tree_$level $cell $groups $obstacles]
  }
  list [lindex $sinks 0 2] $level
}

# Tree of one test control, driven by a buffer at the pin.
# Every cell and net of the tree is marked dont_touch, so later repairs keep it; legalization
# still moves its cells.
proc build_test_tree {port} {
  global test_tree_levels test_tree_leaf_inverter test_tree_port_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  lassign [build_fanout_tree $port $port_net $test_tree_levels $test_tree_leaf_inverter] top level

  # Port buffer at the pin
  set master [[ord::get_db] findMaster $test_tree_port_buffer]
  lassign [test_tree_pins $master] input output
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master ${port}_buffer]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  [$buffer findITerm $input] connect $port_net
  [$buffer findITerm $output] connect $buffered
  $top connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "test tree $port: [expr {$level + 1}] levels"

  # Marks for later repairs
  set_dont_touch [get_cells [list ${port}_buffer ${port}_tree_*]]
  set_dont_touch [get_nets [list $port ${port}_buffered ${port}_tree_*]]
}

# Net of a domain reset behind the test-mode bypass of its synchronizer, the bypass and the flop before it.
# The synchronizer's flops are the instances under its name. Of the gates that they drive, through
# buffers, the bypass is the one whose output reaches the most asynchronous reset pins.
proc reset_tree_source {sync} {
  set block [ord::get_db_block]
  set async {}
  foreach pin [all_registers -async_pins] {
    dict set async [sta::sta_to_db_pin $pin] 1
  }
  set best_count 0
  foreach inst [$block getInsts] {
    if {![string match $sync.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      lassign [test_tree_cone [$output getNet]] cells nets loads
      foreach load $loads {
        set gate [[lindex $load 0] getInst]
        if {[[$gate getMaster] isSequential]} continue
        foreach gate_output [$gate getITerms] {
          if {[$gate_output getIoType] ne "OUTPUT" || [$gate_output getNet] eq "NULL"} continue
          lassign [test_tree_cone [$gate_output getNet]] cells nets reached
          set count 0
          foreach pin $reached {
            if {[dict exists $async [lindex $pin 0]]} { incr count }
          }
          if {$count > $best_count} {
            set best_count $count
            set best [list [$gate_output getNet] $gate $inst]
          }
        }
      }
    }
  }
  if {!$best_count} { error "reset tree: no gate behind $sync reaches a reset pin" }
  return $best
}

# Count buffers of a reset tree on the way from a cell at from (x y) to the pin sink, the first beside
# that cell and the others evenly spaced
proc reset_tree_chain {name sink from count obstacles counter} {
  global reset_tree_root_buffer
  upvar $counter index
  set block [ord::get_db_block]
  lassign $from x y
  lassign [[$sink getInst] getLocation] sink_x sink_y
  set master [[ord::get_db] findMaster $reset_tree_root_buffer]
  lassign [test_tree_pins $master] input output
  set driven [$sink getNet]
  $sink disconnect
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $master ${name}_tree_chain_$index]
    [$buffer findITerm $input] connect $driven
    set driven [odb::dbNet_create $block ${name}_tree_chain_net_$index]
    [$buffer findITerm $output] connect $driven
    incr index
    set fraction [expr {double($step) / $count}]
    lassign [test_tree_free_spot [expr {round($x + ($sink_x - $x) * $fraction)}] \
      [expr {round($y + ($sink_y - $y) * $fraction)}] $obstacles] spot_x spot_y
    $buffer setLocation $spot_x $spot_y
    $buffer setPlacementStatus PLACED
  }
  $sink connect $driven
}

# Tree of one domain reset, marked dont_touch like the test trees, and driven by a buffer beside the
# bypass behind the synchronizer. Long branches get buffers on their way, because a long net ahead of
# the reset pins is one that switching neighbours could flip.
proc build_reset_tree {name sync} {
  global reset_tree_levels reset_tree_leaf_inverter reset_tree_root_buffer reset_tree_span
  set block [ord::get_db_block]
  set span [expr {$reset_tree_span * [$block getDbUnitsPerMicron]}]
  set obstacles [test_tree_obstacles]
  lassign [reset_tree_source $sync] net bypass
  puts "reset tree $name: [$net getName] from [$bypass getName] behind $sync"
  lassign [build_fanout_tree $name $net $reset_tree_levels $reset_tree_leaf_inverter] top level

  # Root buffer beside the bypass
  set master [[ord::get_db] findMaster $reset_tree_root_buffer]
  lassign [test_tree_pins $master] input output
  set root [odb::dbInst_create $block $master ${name}_tree_root]
  [$root findITerm $input] connect $net
  set root_net [odb::dbNet_create $block ${name}_tree_root_net]
  [$root findITerm $output] connect $root_net
  $top connect $root_net
  $root setLocation {*}[$bypass getLocation]
  $root setPlacementStatus PLACED

  # Long branches
  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match ${name}_tree_* [$inst getName]]} { lappend drivers $inst }
  }
  set chained 0
  foreach inst $drivers {
    lassign [$inst getLocation] x y
    foreach sink [[[$inst findITerm [lindex [test_tree_pins [$inst getMaster]] 1]] getNet] getITerms] {
      if {[$sink getIoType] ne "INPUT"} continue
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set length [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$length <= $span} continue
      set count [expr {max(2, int(ceil(double($length) / $span)))}]
      reset_tree_chain $name $sink [list $x $y] $count $obstacles chained
    }
  }
  puts "reset tree $name: [expr {$level + 1}] levels, $chained buffers on long branches"

  set_dont_touch [get_cells ${name}_tree_*]
  set_dont_touch [get_nets ${name}_tree_*]
  $net setDoNotTouch 1
}
