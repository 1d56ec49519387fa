# Supply currents of the power grid at the electromigration corner, one solve per supply net

set out_dir $::env(EM_DIR)
set volts $::env(EM_SUPPLY_V)
set given_powers [expr {[info exists ::env(EM_POWERS)] && $::env(EM_POWERS) ne ""}]

# Views and layout
if {!$given_powers} {
  foreach lib $::env(EM_LIBERTY) {
    read_liberty $lib
  }
}
foreach lef $::env(EM_LEFS) {
  read_lef $lef
}
read_def $::env(EM_DEF)
set block [ord::get_db_block]

# Given powers
# The hand-worked case names every instance and its power in W.
if {$given_powers} {
  set table [open $::env(EM_POWERS)]
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name watts
    if {[$block findInst $name] eq "NULL"} {
      error "$::env(EM_POWERS): no instance $name in the layout"
    }
    set power($name) $watts
  }
  close $table
}

# Parasitics, port loads and the workload's activity
# Sign-off writes the activity as Tcl lines that fill an array of toggle rate (1/s) and duty by pin
# name, with '.' for the hierarchy divider. Those lines are read as data, and each value is set with
# set_power_activity.
if {!$given_powers} {
  read_spef $::env(EM_SPEF)
  set_cmd_units -time ns
  source $::env(EM_PORTS)

  set activity_file [open $::env(EM_ACTIVITY)]
  while {[gets $activity_file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
      set activity([subst -nocommands -novariables $name]) [list $rate $duty]
    }
  }
  close $activity_file
  if {[array size activity] == 0} {
    error "$::env(EM_ACTIVITY): no activity read"
  }

  # The density is in transitions per ns, the command unit. Output ports take their drivers' activity.
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
      lassign $activity($name) rate duty
      set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
      incr annotated
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
      lassign $activity($name) rate duty
      set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
      incr annotated
    }
  }
  puts "activity set on $annotated pins and ports of [array size activity] in the file"

  # Instance power from the timer
  # An SRAM takes the specification's figure plus its view's own power (clock pins, outputs,
  # leakage), scaled by the square of the supply from the voltage the figure holds for.
  set sram_scale [expr {pow($volts / $::env(EM_SRAM_V), 2)}]
  set scene [sta::cmd_scene]
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set watts [lindex [sta::instance_power $cell $scene] 3]
    if {$master eq $::env(EM_SRAM_MASTER)} {
      set watts [expr {($::env(EM_SRAM_MW) * 1e-3 + $watts) * $sram_scale}]
    }
    set power($name) $watts
  }
}

# Power table
set table [open $out_dir/instances.tsv w]
puts $table "instance\tmaster\twatts"
set total 0.0
foreach name [lsort [array names power]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  puts $table "$name\t[[$inst getMaster] getName]\t$power($name)"
  set total [expr {$total + $power($name)}]
}
close $table
puts [format "instances %d, total power %.6e W" [array size power] $total]

# Solver's powers and supplies
# Every instance gets its power explicitly, so the solve uses exactly the table above.
foreach name [array names power] {
  set_pdnsim_inst_power -inst $name -power $power($name)
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Strap ends
# The SoC reaches the met5 straps only at their ends: at the block's west and east edges, and for
# the straps beside the keep-out at the keep-out's west edge, from inside the keep-out. With
# EM_KEEPOUT_ENDS=0 those straps are fed from the west only, to show what the SoC's feed there is
# worth. Each end gets a source of size 0, which takes exactly the one node at the end of the
# strap. A source with a size takes a node at each of its edges, and each node gets its own series
# resistance.
# A met4 pin is a strap that runs on to the north or south edge, and the SoC reaches it only at its
# end there. The solver puts the sources of a file on the top layer alone, so a layout with met4
# pins is fed through its block pins instead, each cut down to a box of one database unit at every
# end that the SoC reaches. The solver takes a node at each edge of such a box, so each node gets
# twice the end's resistance and the pair gives the end's own. The file of sources lists every end
# either way, for the check that reads the currents.
set die [$block getDieArea]
set end_ohms $::env(EM_STRAP_END_OHMS)
set met4_ends {}
set end_seen {}
set met5_straps {}
foreach net $::env(EM_NETS) {
  set straps {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "met5"} {
          lappend straps [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax]]
        } elseif {$layer eq "met4"} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set reached 0
          # A strap's end can be drawn by more than one pin box (the strap and its stub at the edge),
          # and is fed once
          foreach {edge y} [list south [$box yMin] north [$box yMax]] {
            if {$y != [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]} {
              continue
            }
            incr reached
            if {![dict exists $end_seen "$net $edge $x"]} {
              dict set end_seen "$net $edge $x" 1
              dict lappend met4_ends $net [list $edge $x $y [$box xMin] [$box xMax]]
            }
          }
          if {!$reached} {
            error "$net: met4 pin at x [ord::dbu_to_microns $x] um, y [ord::dbu_to_microns [$box yMin]] to\
              [ord::dbu_to_microns [$box yMax]] um reaches neither the north nor the south edge"
          }
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    error "$net: no met5 pin"
  }
  dict set met5_straps $net $straps
}
set pin_ends [expr {[dict size $met4_ends] > 0}]
set_pdnsim_source_settings -external_resistance [expr {$pin_ends ? 2 * $end_ohms : $end_ohms}]

foreach net $::env(EM_NETS) {
  set volts_of_net [expr {[[$block findNet $net] getSigType] eq "GROUND" ? 0 : $volts}]
  set straps [dict get $met5_straps $net]

  # Every strap starts at the west edge, so its west gap is the core's margin.
  set west [lindex [lsort -integer -index 0 $straps] 0 0]
  set margin [expr {$west - [$die xMin]}]
  set sources [open $out_dir/$net.vsrc w]
  set east_ends 0
  set keepout_ends 0
  set boxes {}
  foreach strap $straps {
    lassign $strap x_min x_max y y_low y_high
    if {$x_min != $west} {
      error "$net: strap at y [ord::dbu_to_microns $y] um starts at x [ord::dbu_to_microns $x_min] um, not at the west edge"
    }
    puts $sources [format "%.4f, %.4f, 0, %s" [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y] $volts_of_net]
    lappend boxes [list met5 $x_min $y_low [expr {$x_min + 1}] $y_high]
    if {[$die xMax] - $x_max <= $margin} {
      puts $sources [format "%.4f, %.4f, 0, %s" [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y] $volts_of_net]
      lappend boxes [list met5 [expr {$x_max - 1}] $y_low $x_max $y_high]
      incr east_ends
    } elseif {$::env(EM_KEEPOUT_ENDS)} {
      puts $sources [format "%.4f, %.4f, 0, %s" [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y] $volts_of_net]
      lappend boxes [list met5 [expr {$x_max - 1}] $y_low $x_max $y_high]
      incr keepout_ends
    }
  }
  set ends [expr {[dict exists $met4_ends $net] ? [dict get $met4_ends $net] : {}}]
  foreach end $ends {
    lassign $end edge x y x_low x_high
    puts $sources [format "%.4f, %.4f, 0, %s" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $volts_of_net]
    set inward [expr {$edge eq "south" ? $y + 1 : $y - 1}]
    lappend boxes [list met4 $x_low [expr {min($y, $inward)}] $x_high [expr {max($y, $inward)}]]
  }
  close $sources
  puts "$net: [llength $straps] straps, [llength $straps] west ends, $east_ends east ends and $keepout_ends ends at\
    the keep-out through $end_ohms ohm"

  # Block pins cut down to the fed ends
  if {$pin_ends} {
    set bterms [[$block findNet $net] getBTerms]
    foreach bterm $bterms {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
    set bpin [odb::dbBPin_create [lindex $bterms 0]]
    $bpin setPlacementStatus FIRM
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
    puts "$net: [llength [lsearch -all -index 0 $ends north]] met4 ends at the north edge and\
      [llength [lsearch -all -index 0 $ends south]] at the south edge, every end fed through a pin box"
  }
}

# Solve
foreach net $::env(EM_NETS) {
  set source_file [expr {$pin_ends ? {} : [list -vsrc $out_dir/$net.vsrc]}]
  analyze_power_grid -net $net {*}$source_file -enable_em -em_outfile $out_dir/$net.em.csv \
    -voltage_file $out_dir/$net.volts.csv
}
