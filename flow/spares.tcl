# Spare cell groups for metal-only changes
#
# Each group holds the mix of spare_cells around a centre that scripts/spare_plan.py finds from the
# global placement. Inputs are tied low by the group's own tie cell and outputs are left open. The
# flops sit on the clk network, so that a change can use them without a new clock branch. Gates and
# ties are dont_touch. The flops are left free, because the tree builder must move their clock pins.

proc place_spare_groups {block} {
  global spare_cells spare_prefix sram_master stage_dir
  set dbu [$block getDbUnitsPerMicron]
  set sram [[ord::get_db] findMaster $sram_master]
  set macro_size [list [expr {[$sram getWidth] / double($dbu)}] [expr {[$sram getHeight] / double($dbu)}]]
  exec python3 scripts/spare_plan.py --def $stage_dir/4_global.def --settings flow/settings.tcl \
    --macro-size {*}$macro_size --out $stage_dir/spare_groups.txt > $stage_dir/spare_plan.rpt
  set clock_net [[$block findBTerm clk] getNet]
  set row_height [expr {int(2.72 * $dbu)}]

  set handle [open $stage_dir/spare_groups.txt]
  set centres [split [string trim [read $handle]] \n]
  close $handle

  set created 0
  foreach line $centres {
    lassign $line group x y
    set tag [format "%s_%03d" $spare_prefix $group]

    # Three short rows about the centre, filled in the order of the mix
    set row_width 0
    set cells {}
    foreach {kind master count} $spare_cells {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells ${tag}_${kind}_$index $master $kind
      }
    }
    set left [expr {int(($x - 12.0) * $dbu)}]
    set cursor $left
    set row 0
    set low ""
    foreach {name master_name kind} $cells {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      set width [$master getWidth]
      if {$cursor + $width > $left + int(24.0 * $dbu)} {
        set cursor $left
        incr row
      }
      $inst setLocation $cursor [expr {int(($y - 2.72) * $dbu) + $row * $row_height}]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + $width}]
      incr created

      # The tie comes first in its group, so its low net is there for the rest
      if {$kind eq "tie"} {
        set low [odb::dbNet_create $block ${tag}_low]
        [$inst findITerm LO] connect $low
        $inst setDoNotTouch 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
  }
  global_connect
  puts "spare cells: $created in [llength $centres] groups"
}

# Spare flops held once the clock tree stands
# They stay free until the tree builder has connected their clock pins, and the tree stage sizes
# sinks by their load. Each one is given its planned cell back and made dont_touch.
proc hold_spare_flops {block} {
  global spare_cells spare_prefix
  set planned [dict create]
  foreach {kind master count} $spare_cells { dict set planned $kind $master }
  set restored 0
  set held 0
  foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}_\[0-9\]+_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> kind]} continue
    if {[$inst isDoNotTouch]} continue
    set master [dict get $planned $kind]
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [$inst getName] $master
      incr restored
    }
    $inst setDoNotTouch 1
    incr held
  }
  puts "spare cells: $held held after the clock tree, $restored given their planned cell back"
}
