# Trunk wire narrowed away from pins
# Where a trunk passes another net's via, or the pin access of its own buffer's input, the router
# narrows it to the default width for a few microns rather than move it. The trunk check names each
# such wire and the nets within a micron of it; their wires are taken out and routed again with the
# narrowed trunk first, so that it takes the spot at full width. Each round clears a wider ring round
# the spot (1, 2, 4 and 6 um), because two trunks that crowd each other at the keep-out's corner met
# again within a micron after the ECO's reroute. The check at the end of the flow still judges
# the result on its own.
proc repair_trunks {trunks} {
  global stage_dir tech_lef cell_lef sram_lef signal_layer_min signal_layer_max report_dir
  set block [ord::get_db_block]
  for {set round 1} {$round <= 4} {incr round} {
    set layout $stage_dir/trunk_check.def
    set spots $stage_dir/trunk_spots.txt
    file delete $spots
    write_def $layout
    catch {exec python3 scripts/check_trunks.py --def $layout --rule constraints/grade1.tcl \
      --lef $tech_lef $cell_lef $sram_lef --spots $spots --around [lindex {1 2 4 6} $round-1]} result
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
    # Where two narrowed trunks crowd each other, the one that sorts first is routed again alone with
    # its neighbours, and the other one after it. Routed again together they met at the same spot in
    # every round, and a trunk kept as it stood stayed narrowed.
    set narrowed [lsort -unique $narrowed]
    set neighbours [dict create]
    foreach line $lines {
      dict lappend neighbours [lindex $line 0] {*}[lrange $line 6 end]
    }
    set first_pass {}
    foreach name $narrowed {
      foreach other [dict get $neighbours $name] {
        if {$other in $narrowed && [string compare $name $other] < 0 && $name ni $first_pass} {
          lappend first_pass $name
        }
      }
    }
    set second_pass [lmap name $narrowed { if {$name in $first_pass} continue; set name }]
    foreach pass [list $first_pass $second_pass] {
      if {![llength $pass]} continue
      set waiting [lmap name $narrowed { if {$name in $pass} continue; set name }]
      set cleared {}
      foreach name $pass {
        lappend cleared $name
        foreach other [dict get $neighbours $name] {
          if {$other ni $waiting} { lappend cleared $other }
        }
      }
      foreach name [lsort -unique $cleared] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
      set first $pass
      foreach name $trunks {
        if {$name ni $pass} { lappend first $name }
      }
      detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -bottom_routing_layer $signal_layer_min \
        -top_routing_layer $signal_layer_max -first_nets $first
    }
  }
  puts "trunk repair: trunk wire still narrowed after [expr {$round - 1}] rounds"
}
