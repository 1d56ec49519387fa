Occupancy-flow engine: integration notes
========================================

These notes are for the SoC team that places the block. The ports and
registers are specified in *Occupancy-flow engine: interface*, and the plan
in *Occupancy-flow engine: plan*.

Clocks and resets
-----------------

``clk`` (80 MHz) and ``pclk`` (40 MHz) are asynchronous to each other. Both
must run while their reset is asserted, because each reset is taken through
flops in its own domain for assertion and for release. ``rst_n`` must be low
for at least 8 ``clk`` cycles and ``presetn`` for at least 8 ``pclk`` cycles,
with the clock running. The reset inputs are not timed against a clock;
their paths to the first synchronizer stage are bounded to 12.5 ns.

A core reset alone (``rst_n`` without ``presetn``) ends the frame in progress.
Neither stream carries a frame marker, so the grid-update block and the
tracker must be restarted at a frame boundary whenever ``rst_n`` is asserted
alone, and software must write CTRL.START again. IRQ_STATUS.CORE_RESET tells
software that this happened.

In scan shift ``test_mode`` and ``scan_en`` are 1 and both resets are held
inactive. Eight chains run from ``scan_in[n]`` to ``scan_out[n]``: chains 0
to 6 on ``clk`` (1,638 flops each, 1,636 on chain 6) and chain 7 on ``pclk``
(100 flops), at up to 25 MHz. In functional use ``scan_en`` and
``test_mode`` must be 0, and ``scan_out`` carries no meaning.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Edge
   * - ``grid_valid``, ``grid_data``, ``grid_ready``
     - 5.0 ns of ``clk`` each way
     - west
   * - ``flow_valid``, ``flow_data``, ``flow_ready``
     - 6.3 ns of ``clk`` each way
     - east
   * - APB and ``irq``
     - 11 ns of ``pclk`` each way
     - south
   * - ``scan_in``, ``scan_out``
     - 5.0 ns in functional mode, 10 ns in shift
     - south

The budgets count from the mean clock arrival at the block's port
registers, which is about 4.8 ns after the ``clk`` pin at ss and 1.5 ns
after the ``pclk`` pin. Every input is modelled as driven by a
sky130_fd_sc_hd__buf_2 and every output as loading 10 fF. The derates,
transition limits and clock trunk rule of the Grade 1 tightening come from
``constraints/grade1.tcl``, which every constraint file sources.

Pin order
---------

The pins lie on met3 on the west and east edges and on met2 on the south
edge. The order below was printed by ``scripts/pin_order.py`` from the final
DEF of the layout of commit 658d4f8.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order from south to north or west to east
   * - west
     - met3
     - ``grid_valid``, ``grid_ready``, ``grid_data[9]``, ``grid_data[8]``, ``grid_data[7]``, ``grid_data[3]``, ``grid_data[1]``, ``grid_data[15]``, ``grid_data[13]``, ``grid_data[10]``, ``grid_data[0]``, ``grid_data[11]``, ``grid_data[4]``, ``grid_data[21]``, ``grid_data[14]``, ``grid_data[5]``, ``grid_data[30]``, ``grid_data[20]``, ``grid_data[19]``, ``grid_data[16]``, ``grid_data[17]``, ``grid_data[22]``, ``grid_data[23]``, ``grid_data[25]``, ``grid_data[12]``, ``grid_data[18]``, ``grid_data[24]``, ``grid_data[26]``, ``grid_data[27]``, ``grid_data[28]``, ``grid_data[29]``, ``grid_data[2]``, ``grid_data[31]``, ``grid_data[6]``
   * - east
     - met3
     - ``flow_data[12]``, ``flow_data[9]``, ``flow_data[10]``, ``flow_data[0]``, ``flow_data[3]``, ``flow_data[6]``, ``flow_data[13]``, ``flow_data[14]``, ``flow_data[4]``, ``flow_data[7]``, ``flow_data[15]``, ``flow_data[2]``, ``flow_data[1]``, ``flow_data[5]``, ``flow_data[8]``, ``flow_data[11]``, ``flow_valid``, ``flow_ready``
   * - south
     - met2
     - ``paddr[0]``, ``paddr[1]``, ``pwdata[10]``, ``pwdata[11]``, ``pwdata[12]``, ``pwdata[13]``, ``pwdata[14]``, ``pwdata[15]``, ``pwdata[16]``, ``pwdata[17]``, ``pwdata[18]``, ``pwdata[19]``, ``pwdata[20]``, ``pwdata[21]``, ``pwdata[22]``, ``pwdata[23]``, ``pwdata[24]``, ``pwdata[25]``, ``pwdata[26]``, ``pwdata[27]``, ``pwdata[28]``, ``pwdata[29]``, ``pwdata[30]``, ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``, ``scan_in[2]``, ``prdata[13]``, ``prdata[12]``, ``prdata[15]``, ``prdata[16]``, ``prdata[11]``, ``prdata[31]``, ``prdata[20]``, ``prdata[19]``, ``prdata[21]``, ``prdata[28]``, ``prdata[14]``, ``prdata[29]``, ``prdata[30]``, ``prdata[18]``, ``prdata[22]``, ``prdata[27]``, ``prdata[23]``, ``prdata[25]``, ``prdata[17]``, ``prdata[10]``, ``prdata[26]``, ``prdata[24]``, ``prdata[7]``, ``prdata[8]``, ``prdata[5]``, ``prdata[9]``, ``prdata[6]``, ``prdata[4]``, ``paddr[2]``, ``paddr[4]``, ``prdata[1]``, ``pwdata[2]``, ``prdata[3]``, ``paddr[3]``, ``pwdata[0]``, ``pwrite``, ``pwdata[3]``, ``pwdata[1]``, ``prdata[2]``, ``prdata[0]``, ``psel``, ``penable``, ``pready``, ``pslverr``, ``pclk``, ``irq``, ``presetn``, ``paddr[11]``, ``paddr[10]``, ``paddr[9]``, ``paddr[8]``, ``paddr[6]``, ``paddr[7]``, ``paddr[5]``, ``rst_n``, ``test_mode``, ``scan_out[2]``, ``scan_in[3]``, ``clk``, ``scan_en``, ``scan_out[3]``, ``scan_out[7]``, ``scan_out[4]``, ``scan_in[4]``, ``scan_out[5]``, ``scan_in[5]``, ``scan_out[6]``, ``scan_in[6]``, ``pwdata[31]``, ``pwdata[4]``, ``pwdata[5]``, ``pwdata[6]``, ``pwdata[7]``, ``pwdata[8]``, ``pwdata[9]``, ``scan_in[7]``

Power
-----

The block's supplies are on met5 straps over the whole core outside the
keep-out, with met4 straps below and the SRAM rings strapped from met5. The
SoC grid feeds them from above. The static drop inside the block was 1.45 mV
(0.09% of 1.60 V) at the sign-off workload when fed over all its met5 pin
shapes, so nearly all of the 3% (48 mV) per rail is left to the SoC's own
grid. The SoC must count its share from its own feed points.

.. list-table:: Power at ss, 1.60 V, 100 C, sign-off workload at 80 MHz
   :header-rows: 1

   * - Part
     - Power
   * - each SRAM, the specification's 10 mW plus the view's own clock energy
     - about 14.45 mW
   * - ten SRAMs
     - 144.5 mW
   * - whole block
     - 197.0 mW

The SRAM figures rest on the macro's typical-only view and the stated 10 mW,
so they are estimates.

Hand-off views
--------------

``make final`` writes the routed GDS, DEF and netlist under
``build/flow/final``. The constraints are ``constraints/ofe_func.sdc`` and
``constraints/ofe_shift.sdc``. An abstract LEF, Liberty views for each
corner and SPEF are not built by the Makefile yet.

The north-east square of 686.32 um on a side is free of cells, wires and
power on every layer, for the thermal sensor and process monitor.
