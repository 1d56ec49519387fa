# Trunk wire narrowed away from pins
# Where a trunk passes another net's via, or the pin access of its own buffer's input, the router
# narrows it to the default width for a few microns rather than move it. The trunk check names each
# such wire and the nets within a micron of it; their wires are taken out and routed again with the
# narrowed trunk first, so that it takes the spot at full width. The check at the end of the flow
# still judges the result on its own.
proc repair_trunks {trunks} {
  global stage_dir tech_lef cell_lef sram_lef signal_layer_min signal_layer_max report_dir
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set layout $stage_dir/trunk_check.def
    set spots $stage_dir/trunk_spots.txt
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
      puts "trunk repair round $round: $line"
      lappend narrowed [lindex $line 0]
      lappend around {*}[lrange $line 6 end]
    }
    if {![llength $narrowed]} {
      puts "trunk repair round $round: no trunk wire narrowed"
      return
    }
    # Where two trunks crowd each other, the one nearer the root keeps its wire and the other is routed
    # again beside it. Routed again together, they met at the same spot in every round.
    set narrowed [lsort -unique $narrowed]
    set kept {}
    foreach line $lines {
      set name [lindex $line 0]
      foreach other [lrange $line 6 end] {
        if {$other in $narrowed && $other ni $kept && $name ni $kept && [string compare $other $name] < 0} {
          lappend kept $other
        }
      }
    }
    set narrowed [lmap name $narrowed { if {$name in $kept} continue; set name }]
    set around [lmap name $around { if {$name in $kept} continue; set name }]
    foreach name [lsort -unique [concat $narrowed $around]] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set first $narrowed
    foreach name $trunks {
      if {$name ni $narrowed} { lappend first $name }
    }
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -bottom_routing_layer $signal_layer_min \
      -top_routing_layer $signal_layer_max -first_nets $first
  }
  puts "trunk repair: trunk wire still narrowed after [expr {$round - 1}] rounds"
}
