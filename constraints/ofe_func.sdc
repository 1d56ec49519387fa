# ofe, functional mode

# Clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Ports, drivers and loads
source constraints/ports.tcl

# Grade 1 derates and limits
source constraints/grade1.tcl

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Grid in, west
set_input_delay {*}$clk_edge -max 5.0 [get_ports $grid_inputs]
set_input_delay {*}$clk_edge -min 0.0 [get_ports $grid_inputs]
set_output_delay {*}$clk_edge -max 5.0 [get_ports $grid_outputs]
set_output_delay {*}$clk_edge -min 0.0 [get_ports $grid_outputs]

# Flow out, east
set_input_delay {*}$clk_edge -max 6.3 [get_ports $flow_inputs]
set_input_delay {*}$clk_edge -min 0.0 [get_ports $flow_inputs]
set_output_delay {*}$clk_edge -max 6.3 [get_ports $flow_outputs]
set_output_delay {*}$clk_edge -min 0.0 [get_ports $flow_outputs]

# APB, south
set_input_delay {*}$pclk_edge -max 11.0 [get_ports $apb_inputs]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports $apb_inputs]
set_output_delay {*}$pclk_edge -max 11.0 [get_ports $apb_outputs]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports $apb_outputs]

# Scan ports
set_input_delay {*}$clk_edge -max 5.0 [get_ports $scan_clk_inputs]
set_input_delay {*}$clk_edge -min 0.0 [get_ports $scan_clk_inputs]
set_output_delay {*}$clk_edge -max 5.0 [get_ports $scan_clk_outputs]
set_output_delay {*}$clk_edge -min 0.0 [get_ports $scan_clk_outputs]
set_input_delay {*}$pclk_edge -max 5.0 [get_ports $scan_pclk_inputs]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports $scan_pclk_inputs]
set_output_delay {*}$pclk_edge -max 5.0 [get_ports $scan_pclk_outputs]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports $scan_pclk_outputs]

# Crossings between clk and pclk
# The clocks are asynchronous and every crossing goes through a two-stage synchronizer or a held
# four-phase handshake. The paths are bounded to one core period, without clock latency, and get no hold check.
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn reach only the first stage of their synchronizers here. They start at their own
# domain's edge and are bounded like a crossing, without a hold check.
set_input_delay {*}$clk_edge 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_edge 0.0 [get_ports presetn]
set_max_delay -ignore_clock_latency 12.5 -from [get_ports $reset_ports]
set_false_path -hold -from [get_ports $reset_ports]
