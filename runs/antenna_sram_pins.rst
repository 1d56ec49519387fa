Antennas at the SRAM input pins
===============================

The first whole sign-off failed its antenna check on three nets into SRAM
input pins, on the layout of run 8 of *Clock trees and routing*. The flow's
own antenna check at the end of ``flow/route.tcl`` had reported none on the
same layout. This run was made in ``build/flow`` on the RTL and configuration
of commit 4146e57, with the change below in the working tree.

.. code-block:: text

   FAIL  antenna      fail nets: 3 nets break an antenna rule: net2022 on met4 at
                      u_prior.u_sram_1.u_macro/wmask0[3] (ratio 12731.20, at most 400.00),
                      net4517 on met4 at u_cost.g_sram[3].u_sram.u_macro/din0[14] (ratio 5748.00),
                      net4775 on met4 at u_cost.g_sram[2].u_sram.u_macro/din0[16] (ratio 1532.00)

Cause
-----

Both checks read the same DEF with the same three LEFs, the SRAM's copy with
0.06 um2 of gate area on each input. The router's ``check_antennas`` found 0
violations on it; OpenROAD's, which sign-off runs, found the three. Din, wmask
and six of the address pins of the SRAM are on met4, the top routing layer.
Sign-off's check charges all met4 of such a net to the SRAM pin alone, against
its own 0.06 um2 and with no diffusion (limit 400). The router's check shares
the same met4 among all gates of the net, the load gates that antenna repair
added included, and credits the driver's diffusion (limit 3436):

.. code-block:: text

   net2022 at u_prior.u_sram_1.u_macro/wmask0[3], met4 side area ratio
     sign-off   12731.20, required 400.00 (VIOLATED)
     router      1687.22, required 3436.16

net2022 runs 424 um on met4 in the channel beside the SRAM and joins the pin
through a short met4 stub. On that layout 127 of the 367 nets into met4 SRAM
pins carried more than 5 um of met4, up to 614 um. The router's repair cannot
see these violations, so no count of diodes, nor running the check later in
the flow, would have found them.

Fix
---

``flow/route.tcl`` gives the nets into SRAM input pins on met4 (clock pins
aside) the routing layers met1 to met3 (``set_net_routing``; ``sram_net_layer_max``
in ``flow/settings.tcl``), before each global route, before detailed routing
and before the repair on extracted wires. The way into the pin stays on met4.
Antenna repair and check are unchanged.

.. list-table:: Run 8 layout and this one
   :header-rows: 1

   * - Figure
     - Run 8
     - This run
   * - Sign-off antenna check
     - 3 nets fail
     - pass
   * - Router's antenna check
     - 0
     - 0
   * - Nets into met4 SRAM pins with over 5 um of met4
     - 127 of 367
     - 0 of 368
   * - Most met4 on such a net
     - 614 um
     - 3.5 um
   * - Setup / hold, last round of the repair on extracted wires
     - +0.905 / +0.058 ns
     - +0.982 / +0.093 ns

The sign-off antenna check was run on this layout alone
(``--only antenna``), and then with slack, electrical, clocks and routing.
The nets into the SRAM inputs on met3 (csb, web and the other address pins)
keep met4, up to 807 um; sign-off passes them. Why the two checks differ
in how they share metal was not looked into beyond the report lines above.

Sign-off of slack, electrical, clocks, antenna and routing on this layout
passed four and failed electrical:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   16 of 19 items passed
           fail slew/func/ss_100C_1v60: 11 pins over; worst _41204_/A3 1.226 ns (at most 1), _41666_/A1 1.226 ns (at most 1)
           fail slew/shift/ss_100C_1v60: 11 pins over; worst _41204_/A3 1.226 ns (at most 1), _41666_/A1 1.226 ns (at most 1)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed

The flow's own limit report at ss counted no pin over its limit. Both slew
pins lie near (860, 1700) um, in the most crowded area of the global route,
beside ``u_history.u_sram_0``; the global route of the repair on extracted
wires carried 54 gcell edges over capacity, against 28 on run 8. Whether the
layer change or the RTL since run 8 (the reset synchronizer of commit
7c7ff07) caused the slew misses, and the unbuffered ``presetn``, was not
found out in this run.
