Spares, decap and read registers
================================

Release 1.1 adds spare cell groups after global placement, decap after
routing, and a check of its own that holds the SRAM read registers beside
their pins. These runs were made on the frozen RTL of 7c7ff07 with the
outline, pin table and keep-out unchanged, in ``build/flow`` before the
changes were committed. Figures come from the floorplan check
(``scripts/check_floorplan.py``), the spare plan's report and the decap
report.

Decap on the layout of release 1.0
----------------------------------

Before the flow placed any decap, the routed layout of release 1.0 was
filled with decap to 8.8 nF (227,095 cells) by the first draft of
``flow/decap.tcl`` and given to sign-off's ``drc`` and ``lvs`` checks alone,
to see whether the kit's deck and the LVS of a layout with decap pass
without any entry in ``signoff/``:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 747 s
   PASS  drc          3 of 3 items passed, 1536 s

Every gap of that layout filled with decap holds 12.3 nF (313,224 cells),
which set the ceiling for the target in the plan.

The first routed run with decap stopped in the routing stage's placement
check: decap cells placed against tie cells broke the tie's padding of one
site (``decap_clock_29044`` and others). Fill cells
have no poly, but decap cells do, and the padding keeps npc.2 of the kit's
rules. Decap beside a tie (398 cells) is now taken out before the ranking,
and the gaps get fill.

Spare groups
------------

The first spare plan placed 128 groups by a k-means of the logic at global
placement and left out the 317 cells that global placement had put over
SRAMs. Its own report gave 204 um as the worst register distance, but
legalization moved some of the left-out history registers into the channel
west of the history SRAMs, and the floorplan check on the placed DEF failed:

.. code-block:: text

   FAIL spare cells: 11564 registers within 250 um of a group's centre, worst 368.4 um (u_history.write_data\[0\]\[8\] to group 108)

Those cells are now counted at the SRAM's nearest edge, a register still
beyond 0.8 of the rule takes the group whose registers lie nearest to a
second group, and group centres keep clear of the soft-blocked gaps between
SRAM columns as well. The same run showed the spare flops resized from
sdfrtp_2 to sdfrtp_1 by timing repair after the clock tree. They are left
free for the tree builder, which must connect their clock pins, and are now
made ``dont_touch`` right after the tree, with their planned cell checked.
Scan reordering after the tree had also tried to delete the spare inverters
and buffers as buffers without loads, which stopped the stage at
``spare_000_inv_0``, and now passes over ``dont_touch`` cells.

Read registers
--------------

The new rule failed on every DEF of release 1.0: 109 of the 312 read
registers lay 101 to 463 um from their pins, each behind one or two repair
buffers, because the 20 um strip of global placement ran along the whole
683 um read face while the pins take 387 um of it. With one region for
every eight bits the worst register at global placement was 106.8 um (C3,
bit 15, behind a buffer), and with one for every four bits 71.3 um, none
behind a buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (final DEF)
   * - read registers beyond 100 um
     - 109 of 312
     - 0 of 312
   * - worst read register distance
     - 463.3 um
     - 69.6 um
   * - spare groups, cells
     - none
     - 128, 1,920
   * - worst register to a spare group
     - n/a
     - 201.9 um
   * - decap cells, capacitance
     - none
     - 269,109, 10.5 nF

Not checked here: the droop inside the lanes' region, which needs a dynamic
analysis of the grid that neither the flow nor sign-off makes.
