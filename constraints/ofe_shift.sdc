# ofe, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls and resets
# Shift holds scan enable and test mode high, and both resets inactive, for the whole mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Ports, drivers and loads
source constraints/ports.tcl

# Grade 1 derates and limits
source constraints/grade1.tcl

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Every port gets a quarter of the shift period
set clk_inputs [concat $grid_inputs $flow_inputs $scan_clk_inputs $test_ports rst_n]
set clk_outputs [concat $grid_outputs $flow_outputs $scan_clk_outputs]
set pclk_inputs [concat $apb_inputs $scan_pclk_inputs presetn]
set pclk_outputs [concat $apb_outputs $scan_pclk_outputs]
set_input_delay {*}$clk_edge -max 10.0 [get_ports $clk_inputs]
set_input_delay {*}$clk_edge -min 0.0 [get_ports $clk_inputs]
set_output_delay {*}$clk_edge -max 10.0 [get_ports $clk_outputs]
set_output_delay {*}$clk_edge -min 0.0 [get_ports $clk_outputs]
set_input_delay {*}$pclk_edge -max 10.0 [get_ports $pclk_inputs]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports $pclk_inputs]
set_output_delay {*}$pclk_edge -max 10.0 [get_ports $pclk_outputs]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports $pclk_outputs]

# Crossings between clk and pclk
# Chains never cross clocks, and the functional crossings keep the bound of the functional mode:
# one core period without clock latency, and no hold check.
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
