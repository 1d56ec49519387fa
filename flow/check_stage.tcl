# Checks of a placed stage: names that match nothing, unconstrained ends, macros and supplies

source flow/common.tcl
set stage $::env(CHECK_STAGE)
set failures 0
proc verdict {passed text} {
  global failures
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Constraints, with the messages of reading them kept for the check
utl::redirectStringBegin
load_design $::env(STAGE_DIR)/$stage.odb
set load_text [utl::redirectStringEnd]
puts $load_text
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing|matches nothing|no match)} $load_text]
verdict [expr {$unmatched == 0}] "constraints: $unmatched names or exceptions match nothing"

# Unconstrained ends and unclocked registers, mode by mode
foreach mode $modes {
  dict for {corner name} $corners {
    set_mode ${mode}_$corner
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set text [utl::redirectStringEnd]
    puts $text
    verdict [expr {[string trim $text] eq ""}] "timing: every end constrained and every register clocked in ${mode}_$corner"
  }
}

# SRAMs: orientation, inside the core, clear of each other and the keep-out by the channel width
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($macro_channel * $dbu)}]
set boxes {}
foreach inst [sram_instances] {
  set name [$inst getName]
  set box [$inst getBBox]
  verdict [expr {[$inst getOrient] in {R0 MX MY R180}}] "macro $name: orientation [$inst getOrient]"
  verdict [expr {[$inst getPlacementStatus] in {LOCKED FIRM FIXED COVER}}] "macro $name: fixed in place"
  set inside [expr {[$box xMin] - [$core xMin] >= $channel && [$core xMax] - [$box xMax] >= $channel
                    && [$box yMin] - [$core yMin] >= $channel && [$core yMax] - [$box yMax] >= $channel}]
  verdict $inside "macro $name: $macro_channel um inside the core"
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    set apart [expr {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]
                     || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]}]
    verdict $apart "macro $name: clear of the keep-out"
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {name box} $boxes {
  foreach {other other_box} $boxes {
    if {$name >= $other} continue
    lassign $box x0 y0 x1 y1
    lassign $other_box u0 v0 u1 v1
    set apart [expr {$x1 + $channel <= $u0 || $u1 + $channel <= $x0 || $y1 + $channel <= $v0 || $v1 + $channel <= $y0}]
    verdict $apart "macros $name and $other: $macro_channel um apart"
  }
}

# Supplies: every supply pin on a net, and both grids whole
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
  }
}
verdict [expr {$open_pins == 0}] "supplies: $open_pins supply pins unconnected"
# Before legalisation the cells' rails miss the grid, so only the grid itself is checked then
set legal [expr {![catch {check_placement}]}]
set scope [expr {$legal ? "with the cells" : "before legalisation"}]
foreach net [list $power_net $ground_net] {
  if {$legal} {
    set whole [expr {![catch {check_power_grid -net $net}]}]
  } else {
    set whole [expr {![catch {check_power_grid -net $net -floorplanning}]}]
  }
  verdict $whole "supplies: $net grid connected, $scope"
}

puts "checks of $stage: $failures failed"
if {$failures} { exit 1 }
