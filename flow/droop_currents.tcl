# Arrival, transition and power of every cell at one corner: the workload and the bound on the lanes and window,
# or scan shift, and the clock pins alone

set corner $::env(DROOP_CORNER)
set mode [expr {[info exists ::env(DROOP_MODE)] ? $::env(DROOP_MODE) : "func"}]
if {$mode ni {func shift}} { error "DROOP_MODE $mode is neither func nor shift" }
set out_dir $::env(DROOP_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Layout and views
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_def $::env(DROOP_DEF)

# Parasitics and constraints
# The port budgets count from the mean clock arrival on the extracted wires, as sign-off times them.
read_spef $::env(DROOP_SPEF)
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc constraints/ofe_$mode.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF

# Period of the case
# Both shift clocks run at the period that the tables are written for, and in the functional mode clk does.
set period $::env(DROOP_PERIOD_NS)
foreach clock [expr {$mode eq "shift" ? {clk pclk} : {clk}}] {
  set defined [get_property [get_clocks $clock] period]
  if {abs($defined - $period) > 1e-6} {
    puts "FAIL: period $period ns given, but constraints/ofe_$mode.sdc runs $clock at [format %g $defined] ns"
    exit 2
  }
}

# Edge of pclk in shift
# The constraints start both shift clocks at 0, but the tester's edges may lie apart. DROOP_PCLK_EDGE=ports
# keeps them together at the ports, and registers delays pclk at its port by the difference of the trees'
# mean insertion delays, so that its registers switch with clk's. Neither is the worse everywhere, so
# each shift case is solved with both.
if {$mode eq "shift"} {
  switch -- $::env(DROOP_PCLK_EDGE) {
    registers { set pclk_delay [expr {[mean_clock_arrival clk] - [mean_clock_arrival pclk]}] }
    ports { set pclk_delay 0.0 }
    default { error "DROOP_PCLK_EDGE $::env(DROOP_PCLK_EDGE) is neither registers nor ports" }
  }
  set_clock_latency -source $pclk_delay [get_clocks pclk]
  puts "shift: pclk edge [format %.3f $pclk_delay] ns after clk's at the ports"
}

# Workload activity
# The activity file calls the timer's internal setters, which this session lacks. The same figures go
# in through set_power_activity, whose density is in transitions per ns here.
# In shift the file is only read for its names, in an interpreter of its own whose pin and port queries
# find nothing, so that none of its functional figures is set.
if {$mode eq "shift"} {
  set reader [interp create]
  $reader eval {
    namespace eval ::so {}
    proc get_pins {args} { return {} }
    proc get_ports {args} { return {} }
  }
  $reader eval [list source $::env(DROOP_ACTIVITY)]
  namespace eval ::so {}
  array set ::so::activity [$reader eval {array get ::so::activity}]
  interp delete $reader
} elseif {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
if {$mode eq "func"} {
  namespace eval ::so {}
  source $::env(DROOP_ACTIVITY)
}

# Activity of another netlist
# With DROOP_ACTIVITY_MATCH set to a file, the activity may come from a sign-off run of a later netlist
# of the same RTL. Entries that name no pin here are counted and listed in that file, and so are the pins
# here that have no entry, by the origin of the activity that the timer carries on to them from their
# driver or their cell's inputs. More than DROOP_ACTIVITY_MISSING (a share of the pins) without an entry
# stops the run, because the activity then belongs to another design.
if {[info exists ::env(DROOP_ACTIVITY_MATCH)] && $::env(DROOP_ACTIVITY_MATCH) ne ""} {
  set names {}
  foreach object [get_pins -hierarchical *] {
    dict set names [string map {\\ {} / .} [get_full_name $object]] $object
  }
  foreach object [get_ports *] {
    set name [get_full_name $object]
    if {[[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} continue
    dict set names [string map {\\ {} / .} $name] $object
  }
  set lacking {}
  foreach name [lsort [array names ::so::activity]] {
    if {![dict exists $names $name]} { lappend lacking $name }
  }
  set missing {}
  dict for {name object} $names {
    if {![info exists ::so::activity($name)]} { lappend missing $name $object }
  }
  set list [open $::env(DROOP_ACTIVITY_MATCH) w]
  set gone {}
  foreach name $lacking {
    dict set gone [join [lrange [split $name .] 0 end-1] .] 1
    puts $list "lacking\t$name"
  }
  set origins {}
  set added {}
  foreach {name object} $missing {
    lassign [get_property $object activity] density duty origin
    dict incr origins $origin
    if {[llength [split $name .]] > 1} { dict set added [join [lrange [split $name .] 0 end-1] .] 1 }
    puts $list "added\t$name\t$origin\t$density\t$duty"
  }
  close $list
  puts "activity: [array size ::so::activity] entries, [dict size $names] pins and ports here"
  puts "activity: [llength $lacking] entries on [dict size $gone] instances or ports name no pin here, left out"
  puts "activity: [expr {[llength $missing] / 2}] pins on [dict size $added] instances have no entry, by the origin\
    of the timer's figure: [expr {[dict size $origins] ? $origins : "none"}]"
  set share [expr {[llength $missing] / 2.0 / [dict size $names]}]
  set limit [expr {[info exists ::env(DROOP_ACTIVITY_MISSING)] ? $::env(DROOP_ACTIVITY_MISSING) : 0.05}]
  if {$share > $limit} {
    puts "FAIL: [format %.1f [expr {$share * 100}]]% of the pins have no activity entry, over\
      [format %.1f [expr {$limit * 100}]]%: $::env(DROOP_ACTIVITY) is not of this design"
    exit 2
  }
}

# Shift activity
# Scan data through every chain toggles each flop on every shift edge, and the logic behind the flops
# follows, so every pin makes one transition a cycle. Pins that the case analysis holds (the test and
# reset trees, logic behind them, tie cells) stay at their level. Clock pins keep the clocks' own rate.
# The timer gives that rate only up to the clock gates, but scan_en holds every gate open in shift, so
# the gated trees are set to it too.
if {$mode eq "shift"} {
  set levels {0 {} 1 {}}
  set toggling {}
  set gated {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      if {[lindex [get_property $pin activity] 2] ne "clock"} { lappend gated $pin }
      continue
    }
    if {[get_property $pin is_clock]} continue
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict lappend levels $value $pin
    } else {
      lappend toggling $pin
    }
  }
  foreach value {0 1} {
    if {[llength [dict get $levels $value]]} {
      set_power_activity -pins [dict get $levels $value] -density 0 -duty $value
    }
  }
  set_power_activity -pins $toggling -density [expr {1.0 / $period}] -duty 0.5
  set_power_activity -pins $gated -density [expr {2.0 / $period}] -duty 0.5
  puts "shift: [llength $toggling] pins at one transition in $period ns,\
    [llength [dict get $levels 0]] held at 0 and [llength [dict get $levels 1]] at 1,\
    [llength $gated] pins of the gated clock trees at two"
}

# Output pins: arrival of each edge, transition, and the net that each drives
set scene [sta::cmd_scene]
set outputs {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  lappend outputs $pin $net
}
set rows {}
foreach {pin net} $outputs {
  set arrivals {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    lappend arrivals [expr {$time ne "" && abs($time) < 1e6 ? $time : ""}]
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lassign [get_property $pin activity] density duty origin
  if {$mode eq "shift" && [sta::is_clock $pin]} { set origin clock }
  lappend rows [list [string map {\\ {}} [get_full_name [$pin instance]]] [get_property $pin lib_pin_name] \
    {*}$arrivals $slew [string map {\\ {}} [get_full_name $net]] [$net capacitance $scene max] $density $duty $origin]
}

# Workload power
proc leaf_power {} {
  set powers {}
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    dict set powers [string map {\\ {}} [get_full_name $inst]] [list [get_property $inst ref_name] \
      {*}[sta::instance_power $inst $::scene]]
  }
  return $powers
}
set workload [leaf_power]
puts "workload power of [dict size $workload] cells"

# Bound activity on the lanes and window
# Every net that a cell of these units drives makes at least one transition a clk cycle. The activity
# file sets every load pin too, so the new figure goes on the whole net, not only on its driver.
# The trees of scan_en and test_mode take the unit of the scan flops that they drive, but the functional
# constraints hold them constant, so they keep their workload activity (none).
# Shift has no bound of its own beyond its activity, so its bound columns repeat it.
if {$mode eq "shift"} {
  set bound $workload
  set bound_density [lmap {pin net} $outputs { lindex [get_property $pin activity] 0 }]
} else {
  set units [open $::env(DROOP_UNITS)]
  set bound_units {}
  set test_trees 0
  while {[gets $units line] >= 0} {
    lassign $line name unit
    if {$unit ni {lanes window}} continue
    if {[regexp {^(scan_en|test_mode)_(tree_|buffer)} $name]} {
      incr test_trees
      continue
    }
    dict set bound_units $name 1
  }
  close $units
  if {![dict size $bound_units]} { error "$::env(DROOP_UNITS): no cell of the lanes or window" }
  set floor [expr {1e9 / $::env(DROOP_PERIOD_NS)}]

  # Every read of an activity after a change propagates the activities again, so the nets are found
  # first and changed after.
  set slow_nets {}
  foreach {pin net} $outputs {
    if {![dict exists $bound_units [string map {\\ {}} [get_full_name [$pin instance]]]]} continue
    if {[get_property $pin is_clock]} continue
    if {[lindex [get_property $pin activity] 0] < $floor} { lappend slow_nets $net }
  }
  foreach net $slow_nets {
    set_power_activity -pins [get_pins -of_objects $net] -density [expr {$floor * 1e-9}] -duty 0.5
  }
  puts "bound: [llength $slow_nets] nets of [dict size $bound_units] lanes and window cells raised to one transition a cycle, $test_trees cells of the test trees left at their workload activity"
  set bound [leaf_power]
  set bound_density {}
  foreach {pin net} $outputs {
    lappend bound_density [lindex [get_property $pin activity] 0]
  }
}

# Clock energy
# With every pin off the clock network held still, what is left of a cell's internal power comes
# from its clock pins alone. In shift the gated trees belong to the network.
set still {}
foreach pin [get_pins -hierarchical *] {
  if {$mode eq "shift" && [sta::is_clock $pin]} continue
  if {![get_property $pin is_clock]} { lappend still $pin }
}
set_power_activity -pins $still -density 0 -duty 0
set clock [leaf_power]
puts "clock pin power of [dict size $clock] cells"

# Tables
file mkdir $out_dir
set pins [open $out_dir/pins_$corner.tsv w]
puts $pins "instance\tpin\trise_ns\tfall_ns\tslew_ns\tnet\tcapacitance_f\tdensity_per_s\tduty\torigin\tbound_density_per_s"
foreach row $rows density $bound_density {
  puts $pins [join [list {*}$row $density] \t]
}
close $pins

set table [open $out_dir/power_$corner.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_w\tbound_internal_w\tbound_switching_w"
dict for {name figures} $workload {
  puts $table [join [list $name {*}$figures [lindex [dict get $clock $name] 1] \
    {*}[lrange [dict get $bound $name] 1 2]] \t]
}
close $table

# SRAM clock pins
set clocks [open $out_dir/sram_clocks_$corner.tsv w]
puts $clocks "instance\tpin\tarrival_ns"
foreach pin [get_pins -hierarchical */clk* -filter "direction == input"] {
  set inst [$pin instance]
  if {[get_property $inst ref_name] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  puts $clocks [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $pin lib_pin_name] \
    [get_property $pin arrival_max_rise]] \t]
}
close $clocks
puts "droop currents of $corner written"
