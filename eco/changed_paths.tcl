# Timing of the paths that revision 2 changed, at one corner, in both modes
#
# Endpoints: the D and SCD pins of the new and changed registers, and of the chain neighbour after
# the cut. Start points: the new registers' outputs. Each line gives the worst setup and hold slack.

source flow/common.tcl
source flow/extraction.tcl

set library_corner $::env(REPORT_CORNER)
switch -glob -- $library_corner {
  ss_* { set corner slow }
  ff_* { set corner fast }
  default { error "corner $library_corner is neither ss nor ff" }
}
set corners [list $corner $library_corner]
set ::clock_tree_built 1
load_design $::env(REPORT_ODB)
extract_corner $corner [file dirname $::env(REPORT_OUT)]
read_constraints

set registers {
  {u_apb.irq_status\[2\]} spare_091_flop_1
  {u_apb.irq_enable\[2\]} spare_091_flop_0
  irq {u_apb.irq$_DFF_PP0_}
  {prdata[0]} {u_apb.prdata\[0\]$_DFF_PP0_}
  {prdata[1]} {u_apb.prdata\[1\]$_DFF_PP0_}
  {prdata[2]} {u_apb.prdata\[2\]$_DFF_PP0_}
  {irq_enable[1], after the cut} {u_apb.irq_enable\[1\]$_DFFE_PP0P_}
}

proc slack_of {scene delay arguments} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay {*}$arguments -group_path_count 1]
  if {![llength $paths]} { return "-" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set report [open $::env(REPORT_OUT) w]
puts $report "Changed paths of revision 2 at $library_corner, worst slack in ns"
puts $report [format "%-6s %-30s %-5s %9s %9s" mode register pin setup hold]
foreach mode $modes {
  set scene ${mode}_$corner
  set_mode $scene
  foreach {label name} $registers {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    foreach pin {D SCD} {
      set target [get_pins [get_full_name [get_cells [$inst getName]]]/$pin]
      puts $report [format "%-6s %-30s %-5s %9s %9s" $mode $label $pin \
        [slack_of $scene max [list -to $target]] [slack_of $scene min [list -to $target]]]
    }
  }
  foreach {label name} [lrange $registers 0 3] {
    set inst [[ord::get_db_block] findInst $name]
    set source [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
    puts $report [format "%-6s %-30s %-5s %9s %9s" $mode "from $label" Q \
      [slack_of $scene max [list -from $source]] [slack_of $scene min [list -from $source]]]
  }
}
close $report
