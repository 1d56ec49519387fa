# Port timing in one mode at one corner, of the routed block or of its hand-off view under a small top
# VIEWS_MODE (func or shift) and VIEWS_CORNER name the view; both sides read flow/views_probe.sdc in
# that mode.

source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set side $::env(VIEWS_CHECK_SIDE)
set views_dir $::env(VIEWS_DIR)
set out $::env(VIEWS_CHECK_OUT)
if {$mode ni {func shift}} { error "views check: VIEWS_MODE is func or shift, not $mode" }
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib

# Routed block, with the mode's hand-off constraints read from the views folder, and the probe
if {$side eq "flat"} {
  read_liberty $sram_lib
  read_db $::env(VIEWS_SOURCE)
  set ::clock_tree_built 1
  set ::env(SIGNOFF_CORNER) $corner
  read_sdc -mode $mode $views_dir/sdc/ofe_$mode.sdc
  read_sdc -mode probe flow/views_probe.sdc
  set libraries [list sky130_fd_sc_hd__$corner [get_name [lindex [get_libs *sram*] 0]]]
  foreach name [list $mode probe] {
    define_scene $name -mode $name -liberty $libraries
  }
  read_spef $views_dir/ofe_$corner.spef
}

# Abstract and timing view under a top that holds one instance of the block
if {$side eq "model"} {
  read_liberty $::env(VIEWS_CHECK_LIB)
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $::env(VIEWS_CHECK_LEF)
  set master [[ord::get_db] findMaster ofe]
  if {$master eq "NULL"} { error "views check: the abstract has no macro ofe" }

  set scalars {}
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      lappend scalars $name
      dict set directions $name $direction
    }
  }
  set ports [concat $scalars [dict keys $buses]]
  set top $out.top.v
  set handle [open $top w]
  puts $handle "module ofe_top ([join $ports {, }]);"
  foreach name $scalars { puts $handle "  [dict get $directions $name] $name;" }
  dict for {base indices} $buses {
    puts $handle "  [dict get $directions $base] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
  }
  puts $handle "  ofe u_ofe ([join [lmap name $ports { string cat . $name ( $name ) }] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $top
  link_design ofe_top

  # The output arcs of a timing view carry no derate, so the top applies the corner's, as the
  # SoC's constraints will. The view's setup and hold checks already hold the block's own.
  set ::env(SIGNOFF_CORNER) $corner
  read_sdc flow/views_probe.sdc

  # Abstract as the timer read it
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set handle [open $out.lef.txt w]
  puts $handle "size [$master getWidth] [$master getHeight] $dbu"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $handle "pin [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $handle "obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $handle

  # Arcs of the timing view as the timer read them: setup, hold, late and early clock to output,
  # and the clock pins' own checks. write_timing_model puts the early clock-to-output times in the
  # groups with an sdf_cond, so those are the early arcs.
  set handle [open $out.arcs.txt w]
  foreach arc_set [[lindex [get_lib_cells */ofe] 0] timing_arc_sets] {
    set role [$arc_set role]
    switch -- $role {
      setup - hold { set kind $role }
      "Reg Clk to Q" { set kind [expr {[$arc_set sdf_cond] eq "" ? "late" : "early"}] }
      default { set kind [string map {" " _} $role] }
    }
    puts $handle "arc [get_name [$arc_set from]] [get_name [$arc_set to]] $kind"
  }
  close $handle
}

# Port timing, per port and clock: setup and hold slack of inputs, late and early arrival at outputs
proc first_path {args} {
  lindex [find_timing_paths {*}$args -group_path_count 1] 0
}
proc value {path property} {
  if {$path eq ""} { return - }
  format %.4f [get_property $path $property]
}
set scene_options [expr {$side eq "flat" ? {-scenes probe} : {}}]
if {$side eq "flat"} { set_mode probe }
set handle [open $out.txt w]
foreach clock {clk pclk} {
  foreach port [lsort [lmap port [all_inputs -no_clocks] { get_name $port }]] {
    set setup [first_path {*}$scene_options -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
    set hold [first_path {*}$scene_options -from [get_ports $port] -to [get_clocks $clock] -path_delay min]
    puts $handle "input $port $clock [value $setup slack] [value $hold slack]"
  }
  foreach port [lsort [lmap port [all_outputs] { get_name $port }]] {
    set late [first_path {*}$scene_options -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
    set early [first_path {*}$scene_options -from [get_clocks $clock] -to [get_ports $port] -path_delay min]
    puts $handle "output $port $clock [value $late arrival] [value $early arrival]"
  }
}

# Worst slack of the mode's hand-off constraints on the routed block
if {$side eq "flat"} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq "probe"} continue
    puts $handle [format "mode %s setup %.4f hold %.4f" [$scene name] \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
}
close $handle
