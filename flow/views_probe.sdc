# Constraints of the views check: each port at zero delay from its own clock at the port

# Clocks
# The compared figures do not depend on the periods, which are the functional ones.
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_propagated_clock [all_clocks]

# Test controls
# Scan and test mode are off, as in the functional mode that the timing views were written in.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Ports, drivers and loads, without a driving cell on the clock ports
source $::env(VIEWS_DIR)/work/sdc/ports.tcl

# Grade 1 derates of the corner
source $::env(VIEWS_DIR)/sdc/grade1.tcl

# Port delays
set clk_inputs [concat $grid_inputs $flow_inputs $scan_clk_inputs rst_n]
set clk_outputs [concat $grid_outputs $flow_outputs $scan_clk_outputs]
set pclk_inputs [concat $apb_inputs $scan_pclk_inputs presetn]
set pclk_outputs [concat $apb_outputs $scan_pclk_outputs]
set_input_delay 0.0 -clock clk [get_ports $clk_inputs]
set_input_delay 0.0 -clock pclk [get_ports $pclk_inputs]
set_output_delay 0.0 -clock clk [get_ports $clk_outputs]
set_output_delay 0.0 -clock pclk [get_ports $pclk_outputs]

# Reset inputs
# The functional constraints give rst_n and presetn no hold check, so the timing views have none.
set_false_path -hold -from [get_ports $reset_ports]
