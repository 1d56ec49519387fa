# Port groups of ofe, with the drivers and loads that every mode shares

# Grid in, west edge
set grid_inputs {grid_valid grid_data[*]}
set grid_outputs {grid_ready}

# Flow out, east edge
set flow_inputs {flow_ready}
set flow_outputs {flow_valid flow_data[*]}

# APB and interrupt, south edge
set apb_inputs {psel penable pwrite paddr[*] pwdata[*]}
set apb_outputs {prdata[*] pready pslverr irq}

# Scan: chains 0 to 6 on clk, chain 7 on pclk
set scan_clk_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set scan_clk_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set scan_pclk_inputs {scan_in[7]}
set scan_pclk_outputs {scan_out[7]}

# Clocks, resets and test controls
set clock_ports {clk pclk}
set reset_ports {rst_n presetn}
set test_ports {scan_en test_mode}

# Drivers and loads, clocks included
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]
