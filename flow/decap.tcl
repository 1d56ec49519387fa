# Decoupling cells and fill
#
# Decap goes first into every gap of the rows. Each decap cell is then ranked by its distance to the
# nearest lane or window cell, clock tree cell or SRAM edge, and the nearest are kept until they hold
# decap_target_pf. The rest is taken out again and the gaps get plain fill. A kept cell is renamed
# after the kind of its nearest neighbour (decap_lanes_N, decap_clock_N, decap_sram_N), so that the
# report can share the capacitance out by region from the DEF alone.

# Decap cells, for the ECO's legalization
proc remove_decap {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match decap_* [$inst getName]] || [string match DECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc place_decap_and_fill {report_file} {
  global decap_cells decap_target_pf decap_bin fill_cells clock_tree_cells sram_master stage_dir hot_units \
    tie_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bin [expr {int($decap_bin * $dbu)}]
  set columns [expr {[$die xMax] / $bin + 1}]
  set rows [expr {[$die yMax] / $bin + 1}]

  # Nearest neighbours: lanes and window, clock tree cells, SRAM edges
  set hot {}
  set handle [open $stage_dir/units.txt]
  foreach line [split [read $handle] \n] {
    lassign $line name unit
    if {$unit in $hot_units} { dict set hot $name 1 }
  }
  close $handle
  set seeds {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kind ""
    if {[dict exists $hot [$inst getName]] || [regexp {^(g_lane|u_window)} [$inst getName]]} {
      set kind lanes
    } elseif {[regexp $clock_tree_cells $master] && [regexp {clk} [$inst getName]]} {
      set kind clock
    } elseif {$master eq $sram_master} {
      set box [$inst getBBox]
      for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $bin} {
        lappend seeds [list [expr {$x / $bin}] [expr {[$box yMin] / $bin}] sram]
        lappend seeds [list [expr {$x / $bin}] [expr {[$box yMax] / $bin}] sram]
      }
      for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $bin} {
        lappend seeds [list [expr {[$box xMin] / $bin}] [expr {$y / $bin}] sram]
        lappend seeds [list [expr {[$box xMax] / $bin}] [expr {$y / $bin}] sram]
      }
      continue
    }
    if {$kind eq ""} continue
    lassign [$inst getLocation] x y
    lappend seeds [list [expr {$x / $bin}] [expr {$y / $bin}] $kind]
  }

  # Distance in bins from the nearest seed, breadth first
  array unset distance
  array unset region
  set frontier {}
  foreach seed $seeds {
    lassign $seed column row kind
    if {[info exists distance($column,$row)]} continue
    set distance($column,$row) 0
    set region($column,$row) $kind
    lappend frontier [list $column $row]
  }
  set step 0
  while {[llength $frontier]} {
    incr step
    set next {}
    foreach cell $frontier {
      lassign $cell column row
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set c [expr {$column + $dx}]
        set r [expr {$row + $dy}]
        if {$c < 0 || $r < 0 || $c >= $columns || $r >= $rows || [info exists distance($c,$r)]} continue
        set distance($c,$r) $step
        set region($c,$r) $region($column,$row)
        lappend next [list $c $r]
      }
    }
    set frontier $next
  }

  # Decap in every gap, ranked
  # Gaps narrower than the smallest decap take one- and two-site fill, which goes again at once.
  filler_placement -prefix DECAP_ [concat [dict keys $decap_cells] [lrange $fill_cells 0 1]]
  # Ties keep a free site on either side (npc.2 of the kit's rules), which decap may not take
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set touching {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set box [$inst getBBox]
    foreach offset [list 0 $site] {
      dict set touching "[$box yMin],[expr {[$box xMin] - $offset}],right" 1
      dict set touching "[$box yMin],[expr {[$box xMax] + $offset}],left" 1
    }
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[dict exists $touching "[$box yMin],[$box xMax],right"] || [dict exists $touching "[$box yMin],[$box xMin],left"]} {
      odb::dbInst_destroy $inst
      incr cleared
    }
  }
  puts "decap: $cleared cells beside ties taken out"

  set ranked {}
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    if {![dict exists $decap_cells [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      continue
    }
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    set kind $region($key)
    set order [expr {$distance($key) * 3 + [lsearch {lanes clock sram} $kind]}]
    lappend ranked [list $order [$inst getName] $kind [dict get $decap_cells [[$inst getMaster] getName]] \
      $distance($key)]
  }
  set ranked [lsort -integer -index 0 [lsort -index 1 $ranked]]

  # Nearest first, up to the target
  set total 0.0
  set kept 0
  set reach 0
  foreach kind {lanes clock sram} { set share($kind) 0.0 }
  foreach entry $ranked {
    lassign $entry order name kind capacitance steps
    set inst [$block findInst $name]
    if {$total >= $decap_target_pf * 1000.0} {
      odb::dbInst_destroy $inst
      continue
    }
    $inst rename decap_${kind}_$kept
    set total [expr {$total + $capacitance}]
    set share($kind) [expr {$share($kind) + $capacitance}]
    set reach [expr {$steps * $decap_bin}]
    incr kept
  }
  filler_placement $fill_cells
  global_connect

  set handle [open $report_file w]
  puts $handle [format "decap cells %d, %.1f pF (target %.1f pF), within %.0f um of their nearest neighbour" \
    $kept [expr {$total / 1000.0}] $decap_target_pf $reach]
  foreach kind {lanes clock sram} {
    puts $handle [format "  nearest %-6s %8.1f pF" $kind [expr {$share($kind) / 1000.0}]]
  }
  close $handle
  puts "decap: $kept cells, [format %.1f [expr {$total / 1000.0}]] pF"
}
