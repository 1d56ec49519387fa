# Constraints of the views check: each port at zero delay from its own clock at the port
# The mode is VIEWS_MODE, func or shift, the mode of the view under check. The flat block and the
# view under a small top read the same file in the same mode.

set probe_mode $::env(VIEWS_MODE)
if {$probe_mode ni {func shift}} { error "views probe: VIEWS_MODE is func or shift, not $probe_mode" }

# Clocks
# The periods are the mode's: 12.5 and 25 ns in func, 40 ns for both in shift. The compared figures
# do not depend on them, since both sides take the same periods.
if {$probe_mode eq "func"} {
  create_clock -name clk -period 12.5 [get_ports clk]
  create_clock -name pclk -period 25.0 [get_ports pclk]
} else {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name pclk -period 40.0 [get_ports pclk]
}
set_propagated_clock [all_clocks]

# Test controls and resets
# In func, scan and test mode are off. In shift, scan enable and test mode are held high and both
# resets inactive, as in constraints/ofe_shift.sdc, which the shift views were written in.
if {$probe_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports presetn]
}

# Ports, drivers and loads, without a driving cell on the clock ports
source $::env(VIEWS_DIR)/work/sdc/ports.tcl

# Grade 1 derates of the corner
source $::env(VIEWS_DIR)/sdc/grade1.tcl

# Port delays
# Each port on the clock of its hand-off constraints. The shift constraints also give the test
# controls an input delay; they and the resets are constant there and time nothing.
set clk_inputs [concat $grid_inputs $flow_inputs $scan_clk_inputs rst_n]
if {$probe_mode eq "shift"} { lappend clk_inputs {*}$test_ports }
set clk_outputs [concat $grid_outputs $flow_outputs $scan_clk_outputs]
set pclk_inputs [concat $apb_inputs $scan_pclk_inputs presetn]
set pclk_outputs [concat $apb_outputs $scan_pclk_outputs]
set_input_delay 0.0 -clock clk [get_ports $clk_inputs]
set_input_delay 0.0 -clock pclk [get_ports $pclk_inputs]
set_output_delay 0.0 -clock clk [get_ports $clk_outputs]
set_output_delay 0.0 -clock pclk [get_ports $pclk_outputs]

# Reset inputs
# The functional constraints give rst_n and presetn no hold check, so the functional views have none.
if {$probe_mode eq "func"} {
  set_false_path -hold -from [get_ports $reset_ports]
}
