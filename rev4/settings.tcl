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

# Hold at ff at the drop: the routed hold repair keeps 0.2 ns instead of 0.05 ns. Its working
# parasitics read about 0.03 ns more than the final extraction, and the drop at ff takes up to 0.09 ns
# from the paths into gated clock trees.
set routed_hold_margin 0.2

# Electromigration
# Each single cut between a clock driver's output and its first branch gets a second cut in the ECO
# stage, where the spacing allows.
set clock_cut_layers {mcon via via2 via3}
