# Occupancy-flow engine, flat block "ofe": limits of the specification.
# Levels, clocks, modes and port names are those of the architecture.

kind = "block"
kit = "sky130hd"

# About 36,000 standard cells are planned
cells = 36000

[limits]
# Static IR drop: 3% per rail (48 mV at 1.60 V)
ir_drop_pct = 3

[power]
# IR drop is judged at the slow supply, with 10 mW per SRAM at 80 MHz
corner = "ss_100C_1v60"
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0 }

[routing]
# Signals on met1 to met4, power on met4 and met5
top_layer = "met4"
top_supply_layer = "met5"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 12.5
# Data nets; clock nets are held to 0.5 ns by the constraints
max_slew_ns = 1.0

# Clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.35]

# Clocks: scan shift at 25 MHz
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# Grid in, west edge; the neighbour abuts
[[timing.port]]
name = ["grid_valid", "grid_data*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "grid_ready"
modes = ["func"]
output_ns = [0.0, 5.0]

# Flow out, east edge; the tracker sits across the die
[[timing.port]]
name = ["flow_valid", "flow_data*"]
modes = ["func"]
output_ns = [0.0, 6.3]

[[timing.port]]
name = "flow_ready"
modes = ["func"]
input_ns = [0.0, 6.3]

# APB3 and interrupt, south edge, on pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
output_ns = [0.0, 11.0]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift: a quarter of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port in every mode, clocks included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Throughput: core cycles per 256 x 256 frame in the sustained workload
# (2.5 ms at 80 MHz), from the bench line "FIGURE frame_cycles N"
[[goal]]
figure = "bench_frame_cycles"
max = 200000

# Outline fixed at RTL freeze: 3,431.60 x 2,287.52 um (3:2), which gave 45%
# starting utilization of the core less the keep-out
[[goal]]
figure = "die_area_um2"
min = 7849000
max = 7851000
