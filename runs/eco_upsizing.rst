Slew and presetn by upsizing, ECO on the routed database
========================================================

The second whole sign-off failed electrical on 11 pins over the 1.0 ns slew
limit at ss and on ``presetn``, which met logic with no buffer. The first ECO
trial (*Slew and presetn by ECO*) re-buffered the slow nets, and the router
took the new nets round ``u_history.u_sram_0``, so it never converged. This
ECO, ``flow/eco.tcl``, works on the routed database of commit 658d4f8 and
adds no net but the buffer on ``presetn``.

It extracts ss as sign-off does, with the max rules and the cuts' resistance
(which the technology LEF leaves out), finds every pin over 0.85 ns, and
upsizes each such net's driver one drive step at a time with its own
footprint family, until the net reads under 0.85 ns. ``presetn`` gets a
sky130_fd_sc_hd__buf_2 beside its pin, kept from later repairs. Only those
cells are legalized (the rest are locked), and only the nets on them are
routed again, trunks first, with their rules and layers. A second round had
nothing left to change.

.. code-block:: text

   eco round 1: 21 cells new or resized, 40 nets routed again
   eco round 2: nothing to change
   pins over the 1.0 ns data limit at ss, max rules and cut resistance: 0
   trunk nets 195, leaf nets 712, failed 0

The sign-off groups on the ECO's layout (electrical, slack, clocks, antenna,
routing, placement) all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (658d4f8)
     - ECO
   * - Pins over 1.0 ns at ss, sign-off
     - 11 (worst 1.226 ns)
     - 0 (worst data pin an SRAM address pin at 0.616 ns)
   * - Ports without a buffer
     - ``presetn``
     - none
   * - Setup / hold, sign-off
     - +0.946 / +0.089 ns
     - +0.946 / +0.090 ns
   * - Cells moved, total distance
     - n/a
     - 21, 30.3 um (at most 10.9 um)
   * - Trunk check
     - 195 trunk nets, 0 failed
     - 195 trunk nets, 0 failed

The flow's own report on the ECO lists ``clkbuf_1_0_0_clk/A`` (0.54 ns) and
``clkbuf_0_clk/X`` (0.53 ns) over the 0.5 ns clock limit, which sign-off's
electrical and clocks checks do not flag on its own extraction. The nearest
data pin is ``load_slew11296/A`` at about 0.96 ns, whose driver is already a
clkbuf_16, so another layout change there cannot be closed by upsizing. The
router also added 18 antenna jumpers on the rerouted nets, and the antenna
check passes.
