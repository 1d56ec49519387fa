# Scan chains reordered by clock leaf, once the clock tree stands
#
# Stitching by location crosses from one leaf buffer's registers to another's at about every third
# hop, and a hop between distant leaves needs hold buffers at ff in shift mode for the skew and the
# early derate on the clock paths that the two flops do not share. Each chain keeps its flops, its
# scan_in and scan_out and its course across the die, but the flops of one leaf now follow each other.

# Cells that repair puts on a chain's nets: buffers, and inverters in pairs
proc chain_pass_through {inst} {
  regexp {__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]
}

proc chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Scan-data loads of a net, through buffers: {flop_inst} list, and the scan_out port if reached
proc chain_next {net} {
  set flops {}
  set port ""
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { set port [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[chain_pass_through $inst]} {
        set out [chain_output $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
  return [list $flops $port]
}

# Buffer that drives a scan_out port, or the port's net itself
proc chain_out_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} { return [$inst findITerm A] }
    }
  }
  return ""
}

proc reorder_scan_chains {chains report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  set total_before 0
  set total_after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    # Walk the chain as stitched
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net $head
    set flops {}
    set end ""
    while {1} {
      lassign [chain_next $net] next port
      if {[llength $next] == 0 && $port ne ""} { set end $port; break }
      if {[llength $next] != 1} { error "scan reorder: chain $chain forks or breaks after [llength $flops] flops" }
      set flop [lindex $next 0]
      if {$flop in $flops} { error "scan reorder: chain $chain loops at [$flop getName]" }
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { error "scan reorder: chain $chain ends at '$end'" }

    # Flops of one leaf net together, leaves in the order of their mean place in the old chain
    set index 0
    set groups {}
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend groups $leaf [list $index $flop]
      incr index
    }
    set ranked {}
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members { incr sum [lindex $member 0] }
      lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $ranked] {
      foreach member [lindex $group 1] { lappend order [lindex $member 1] }
    }
    while {[string match *stage1* [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    # Hops that change leaf, before and after
    set before 0
    set after 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops $i-1] findITerm CLK] getNet]} { incr before }
      if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order $i-1] findITerm CLK] getNet]} { incr after }
    }

    # Restitch: the first flop takes the net that fed the old first one (behind the port buffer), each
    # next one the Q net before it
    set out_pin [chain_out_driver "scan_out\[$chain\]"]
    set previous [[[lindex $flops 0] findITerm SCD] getNet]
    foreach flop $order {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$flop findITerm Q] getNet]
    }
    if {$out_pin ne ""} {
      $out_pin disconnect
      $out_pin connect $previous
    } else {
      set port [$block findBTerm "scan_out\[$chain\]"]
      $port disconnect
      $port connect $previous
    }
    puts $report [format "chain %d: %d flops, hops between leaves %d before, %d after" $chain [llength $order] $before $after]
    incr total_before $before
    incr total_after $after
  }

  # Buffers that served only the old chain order
  # Spare buffers and inverters have no loads either, and they are dont_touch.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![chain_pass_through $inst] || [[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} continue
      set out [chain_output $inst]
      if {$out eq "NULL"} continue
      set net [$out getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      if {$net ne "NULL" && [$net getSigType] ne "SIGNAL"} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  puts $report "hops between leaves: $total_before before, $total_after after; $removed buffers left without loads removed"
  close $report
}
