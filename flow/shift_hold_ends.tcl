# Endpoints of scan shift whose hold slack at ff, with a layout's own shift drop on every cell, is below
# the margin: the input list of revision 5's hold ECO

set library_corner ff_n40C_1v95
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
source rev5/settings.tcl
foreach file [list $::env(HOLD_NETLIST) $::env(HOLD_SPEF) $::env(HOLD_FACTORS) $::env(SRAM_LIB) $::env(SRAM_LEF)] {
  if {![file readable $file]} { puts "FAIL: $file is missing"; exit 2 }
}

# Views, netlist and parasitics
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library_corner.lib
read_liberty $::env(SRAM_LIB)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_verilog $::env(HOLD_NETLIST)
link_design ofe
read_spef $::env(HOLD_SPEF)
set ::env(SIGNOFF_CORNER) $library_corner
set ::clock_tree_built 1
read_sdc constraints/ofe_shift.sdc

# Hold slack of each endpoint below the margin, before and with the drop
proc hold_ends {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::shift_hold_margin] {
    dict set found [get_full_name [get_property $path endpoint]] \
      [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  return $found
}
# Drop derate of each cell, as the timing at the drop sets it
set cells {}
foreach cell [get_cells *] { dict set cells [get_full_name $cell] $cell }
set handle [open $::env(HOLD_FACTORS)]
set header [split [gets $handle] \t]
set column [lsearch $header k_ff]
if {$column < 0} { puts "FAIL: no k_ff column in $::env(HOLD_FACTORS)"; exit 2 }
set groups {}
while {[gets $handle line] >= 0} {
  set row [split $line \t]
  set name [lindex $row 0]
  if {![dict exists $cells $name]} { puts "FAIL: $name of the drop table is not in the netlist"; exit 2 }
  dict lappend groups [format %.4f [expr {$::cell_late * [lindex $row $column]}]] [dict get $cells $name]
}
close $handle
dict for {derate members} $groups { set_timing_derate -late $derate -cell_delay $members }
set after [hold_ends]

# The same endpoints without the drop: each instance derate set back to the design's late derate
dict for {derate members} $groups { set_timing_derate -late $::cell_late -cell_delay $members }
set rows {}
dict for {pin values} $after {
  lassign $values slack start
  set plain [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $pin]] 0] slack]
  lappend rows [list $pin $slack $plain $start]
}
set handle [open $::env(HOLD_ENDS) w]
puts $handle "# Written by flow/shift_hold_ends.tcl: shift hold at $library_corner below $shift_hold_margin ns with the drop"
puts $handle "# netlist $::env(HOLD_NETLIST), drop factors $::env(HOLD_FACTORS)"
puts $handle "pin\tslack_drop_ns\tslack_ns\tstartpoint"
foreach row [lsort -real -index 1 $rows] {
  lassign $row pin slack plain start
  puts $handle [format "%s\t%.3f\t%.3f\t%s" $pin $slack $plain $start]
}
close $handle
puts "shift hold ends: [llength $rows] below $shift_hold_margin ns at $library_corner with the drop"
