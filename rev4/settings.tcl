# Revision 4: supply for the lanes, over the settings of release 1.1

# Power grid
# The met4 straps run on to the north and south edges and are block pins there, so that the lanes
# beside the keep-out are fed from the north edge some 680 um away instead of from the west edge 2.7 mm
# away. met5 carries no signals, so its straps are five times as wide as in release 1.1 (8.0 um);
# a trial at 11.2 um left one clock trunk narrowed after the router's repair, beside the history.
set supply_pin_layers {met4 met5}
set met4_straps_to_edge 1
set strap_width_met5 8.0

# Decap in every free site
# The lanes' band stays at 360 um: at 500 um the window's mean distance from the keep-out grew to
# 254 um, over the floorplan rule's 250 um.
set decap_target_pf 40000

# Hold at ff at the drop: the routed hold repair keeps 0.2 ns at the core's registers instead of
# 0.05 ns. Its working parasitics read about 0.03 ns more than the final extraction, and the drop at ff
# takes up to 0.09 ns from the paths into gated clock trees. The registers of the units at the ports
# keep release 1.1's 0.05 ns: with 0.2 ns everywhere the flow_ready port path took 1.1 ns of hold
# buffers and became the worst setup path at ss, which set the droop allowance.
set routed_hold_core_margin 0.2
set routed_hold_port_units {u_input u_output u_apb u_cdc u_core_reset u_apb_reset}
set routed_hold_clock_uncertainty 0.05

# Test trees: the upper levels of the scan_en and test_mode trees drawn tighter, so that no net of
# theirs is long enough to pass 1.0 ns of slew at ss with sign-off's extraction under the 8 um met5
# straps (6 loads within 700 um, then 3 within 1400 um, in place of 1000 and 2500 um)
set test_tree_levels {
  {sky130_fd_sc_hd__buf_16 48 180}
  {sky130_fd_sc_hd__buf_16 8 450}
  {sky130_fd_sc_hd__buf_16 6 700}
  {sky130_fd_sc_hd__buf_16 3 1400}
}

# Electromigration
# Each single cut between a clock driver's output and its first branch gets a second cut in the ECO
# stage, where the spacing allows.
set clock_cut_layers {mcon via via2 via3}
# So do the signal nets driven by a buffer of the largest drive, whose single via1 failed signal EM at a
# scan input's port buffer in the first layout of revision 4
set clock_cut_driver_masters {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_16}
