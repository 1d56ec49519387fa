# Revision 5: an ECO on revision 4's routed database, over revision 4's settings

# Hold in scan shift at ff with the drop
# Every shift endpoint whose hold slack at ff with revision 4's shift drop is below this margin gets a
# delay cell at its pin. The margin covers the few hundred microwatts that the new cells add to the
# drop and the ECO's estimated wires, and is the port units' routed hold margin.
set shift_hold_margin 0.05
set shift_hold_delay_cell sky130_fd_sc_hd__dlygate4sd1_1
# The delay cell takes up to this much from an endpoint's setup slack at ss. An endpoint whose setup
# slack would then fall below the design's worst at ss keeps its hold slack, if that is not negative
# with the drop: the worst setup path at ss sets the droop allowance at ss, which the ECO must not lower.
set shift_hold_setup_cost 0.65

# Room for the new cells
# Decap and fill cells within this distance of a new cell's pin may give up their sites.
set shift_hold_search_um 30
