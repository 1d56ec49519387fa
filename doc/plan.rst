Occupancy-flow engine: plan
===========================

The occupancy-flow engine (OFE) estimates motion between two evidential
occupancy grids. The grid-update block streams 256 x 256 cells a frame, one
cell a beat, and each cell carries the occupied and free masses of this frame
and of the previous one. For every 4 x 4 cell block we search the previous
frame over +/-4 cells in x and y (81 displacements), add a penalty for
distance from the block's vector of the last frame, take the cheapest
displacement, smooth the vector field with a confidence-weighted 3 x 3 average
and send one 16-bit flow word per block to the tracker. The block is one flat
level, ``ofe``, in sky130 with the sky130_fd_sc_hd library and ten
sky130_sram_2kbyte_1rw1r_32x512_8 SRAMs. It must close at 80 MHz at ss,
1.60 V, 100 C with the Grade 1 derates, and hold at ff.

Data moves from west to east. Beats enter on the west edge and are written
into the history SRAMs, which keep nine rows of the previous frame and five of
the current one. A 9 x 9 window of previous-frame cells, held in flops, is
read out of them and feeds the matching lanes. Each lane handles one
displacement a cycle and sums absolute mass differences over a cell row of a
block. The row sums go to the cost engine, which adds them into the cost rows
held in four SRAMs. After the last cell row of a block row the finished costs
go to the argmin, which picks the best of the 81. The smoother then averages
the vectors, writes each result to the prior store for the next frame and
hands it to the flow FIFO on the east edge. The registers sit on APB on their
own clock, on the south edge with the clocks, resets and scan pins.

What is seen at the ports and registers is specified in *Occupancy-flow
engine: interface*, and the contract between the RTL units in *Occupancy-flow
engine: units and their interfaces*. This plan does not repeat their tables.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Drives
   * - ``clk``
     - 12.5 ns (80 MHz)
     - 40 ns (25 MHz)
     - datapath, SRAMs, frame control
   * - ``pclk``
     - 25 ns (40 MHz)
     - 40 ns (25 MHz)
     - APB registers, interrupt, APB side of the crossings

The two clocks are asynchronous. Every crossing is either a level through a
two-flop synchronizer (busy, core in reset) or a four-phase handshake started
by the core (the configuration snapshot, frame-done). The data of a handshake
is held in registers that do not change while the other side samples them.

STATUS.BUSY is the OR of the start-pending bit, the held start bit while the
answer is high, and the core's busy level through a synchronizer. The core
raises busy at least eight ``clk`` cycles (100 ns) before it lowers a request
whose snapshot starts a frame, and the answer falls only after the APB side
has seen the request fall. The busy synchronizer takes at most three ``pclk``
cycles (75 ns), so the synchronized busy is already high when the held start
bit drops out, and a poll right after a start never reads 0.

Resets
~~~~~~

Each domain has an active-low reset, ``rst_n`` for ``clk`` and ``presetn`` for
``pclk``. The reset input is taken through two flops in its own domain, for
assertion as well as for release, and every flop of the domain takes the
synchronized reset. A domain therefore enters and leaves reset as a whole,
just after one of its clock edges.

Synchronizing the assertion is less usual, and we do it for two reasons.
First, a port handshake flop and the logic behind it must enter reset at the
same edge. If the logic were cleared at once while ``grid_ready`` waited for
the next edge, the neighbour would count one more beat as accepted than the
engine keeps. Second, a reset that asserts anywhere in the cycle can change
the D input of a flop inside its setup window, and that flop can go
metastable. With the reset changing only just after a clock edge, the reset
net is timed like any other path, with recovery and removal checks at the
flops.

The price is that a domain enters reset three edges late and that its clock
must run while the reset is asserted. The SoC must keep both clocks running
during reset, and the minimum lengths in *Occupancy-flow engine: interface*,
section *Resets* (8 ``clk`` cycles for ``rst_n``, 8 ``pclk`` cycles for
``presetn``), count the clock cycles needed. The two synchronizer flops
themselves have no reset, and neither have the level synchronizers between the
domains, so they hold the true level of the other side when a reset ends.
Flops that drive a port handshake, ``irq`` or a crossing take a synchronous
reset from the second synchronizer stage, and all other flops an asynchronous
reset from one flop after it, so both kinds clear at the same edge, without a
runt pulse and without any use of the possibly metastable first stage. The held snapshot registers on the APB side have
none either, and load only when a new request arrives, so an APB reset can
never change a snapshot that the core is taking.

Each synchronizer's two outputs reach the reset pins of its domain through a
buffer tree of their own, built by plan like the ``scan_en`` tree and held
against repair. The ``rst_n`` tree serves about 400 asynchronous reset pins
and the synchronous resets of the port handshakes and crossings, and the
``presetn`` tree about 80. The release is timed like data: the tree's delay
from the synchronizer's flop to the last reset pin, with the recovery time,
must fit in one clock period at ss (12.5 ns for ``clk``, 25 ns for ``pclk``),
and removal must hold at ff. A reset assertion takes the same trees, so it
reaches every flop within one period of the synchronizer, and the minimum
reset lengths count that period.

Modes and scan
~~~~~~~~~~~~~~

There are two modes. In ``func`` both ``scan_en`` and ``test_mode`` are held
at 0. In ``shift`` both are held at 1, both resets at their inactive level,
and both clocks run at 25 MHz. Capture at speed is not a target.

With ``test_mode`` at 1 the reset synchronizers are bypassed, so the reset
ports drive the domain resets directly and the tester controls them. Full
scan uses mux-D scan flops (sdfxtp, sdfrtp). Synthesis maps to plain flops,
and the flow swaps every flop for its scan twin, with the scan enable on
``scan_en``. After global placement it stitches eight chains by location and
connects them to ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6 hold the
``clk`` flops, in bands of equal length from west to east, and chain 7 holds
the ``pclk`` flops. No chain crosses clocks, so no lockup latch is needed.
Clock gates are sdlclkp cells behind a wrapper, with the test enable on
``scan_en``, so every gated flop shifts.

Data flow and units
-------------------

The engine works in cell slots of C = ceil(81 / LANES) cycles. In a slot it
takes one beat, loads one window column and matches one cell, four rows and
four columns behind the input. The C cycles of a slot are consecutive and a
started slot always runs to the end, so no SRAM pipeline ever stalls. Flow
control acts only between slots. A slot starts when its beat is there and the
flow FIFO has room for the words that the slots in flight, and the slot
itself, can produce.

The units, in the order the data passes them, are ``ofe_input``,
``ofe_history``, ``ofe_window``, ``ofe_lane`` (LANES instances), ``ofe_cost``,
``ofe_argmin``, ``ofe_smoother``, ``ofe_prior`` and ``ofe_output``, with
``ofe_frame_ctrl`` driving the slot signals and ``ofe_apb`` and ``ofe_cdc`` on
the register side. Their signals and timing are in *Occupancy-flow engine:
units and their interfaces*, sections *Slots* to *Control and crossings*. The
cost function, tie rule, smoothing and sign of the vector are defined in
*Occupancy-flow engine: interface*, section *Matching*. The vector is the
motion from the previous frame to the current one, the prior store holds the
same quantity, and nothing is negated on the way out.

Sizes and margins
-----------------

Frame time and lane count
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame begins with a fill of 1,024 beats (rows 0 to 3) at one a cycle, then
four lead-in slots that prime the window, then one slot a cell. A frame
therefore takes 1,024 + 4C + 65,536C cycles from its first beat to its last
slot.

.. list-table:: Frame time by lane count
   :header-rows: 1

   * - LANES
     - C
     - Cycles to the last slot
     - Within 200,000
   * - 18 to 20
     - 5
     - 328,724
     - no
   * - 21 to 26
     - 4
     - 263,184
     - no
   * - 27 to 40
     - 3
     - 197,644
     - yes, 2,356 left
   * - 41
     - 2
     - 132,104
     - yes, 67,896 left

The goal is 200,000 cycles (2.5 ms) from one frame start to the next. At 27
lanes the slots end at 1,024 + 4 x 3 + 65,536 x 3 = 197,644 cycles, and
2,356 cycles remain for the drain and the restart. In that time the lane,
cost, argmin and smoother pipelines empty, the last words of the frame leave,
and the snapshot that starts the next frame goes to the APB side and back
(about ten ``clk`` cycles). We expect this to take a few hundred cycles at
most. The sustained workload run measures the whole period as
``bench_frame_cycles``. At the chosen 41 lanes it measured 132,236 cycles
(1.65 ms) from one frame's first beat to the next one's.

Only 27 and 41 lanes are worth building. Any count from 28 to 40 still needs
three cycles a cell and only adds lanes that idle in the third phase, since
81 = 3 x 27. Forty-one is the smallest count that gives two cycles a cell.
One cycle a cell would need 81 lanes and breaks the cost-row limit below.

The lane count is chosen by trial synthesis. We synthesize at 27 and at 41
lanes and take 41 if its cell count is nearer 36,000, and otherwise 27. The
planned size is then corrected to the measured count, and the RTL keeps
accepting LANES from 18 to 41.

Trial synthesis at ss with registers kept gave 29,621 cells (10,711
registers) at 27 lanes and 32,921 cells (11,562 registers) at 41 lanes. The
41-lane count is the nearer to 36,000, so LANES is 41 and the engine takes
two cycles a cell. A frame's slots then end at 1,024 + 4 x 2 + 65,536 x 2 =
132,104 cycles, and the planned size becomes the measured 32,921 cells. The
trial synthesis run record has the details.

Memories
~~~~~~~~

Each SRAM has 512 words of 32 bits, port 0 (read-write) and port 1 (read). In
every unit we read on port 1 and write on port 0. A read address is
registered in the SRAM, the data is valid after the falling edge and is
registered at the next rising edge, two cycles after the request.

.. list-table:: SRAM use
   :header-rows: 1

   * - Unit
     - SRAMs
     - Words used
     - Reads (port 1)
     - Writes (port 0)
   * - history
     - 4
     - 1,792 of 2,048
     - 9 words per two slots, at most 4 from one SRAM
     - 2 words per two beats
   * - cost rows
     - 4
     - 512 lines of 512
     - 8 lines per block in 4C cycles
     - 8 lines per block in 4C cycles
   * - prior
     - 2
     - 1,024 of 1,024
     - 1 per block, on cell row 4r
     - 1 byte per block

*History.* A row of 256 cells at 16 bits a cell, two cells a word, takes 128
words. Nine previous-frame rows (y-4 to y+4) and five current-frame rows (y to
y+4) take 9 x 128 + 5 x 128 = 1,792 of the 2,048 words in the four SRAMs.
Window columns advance by one cell a slot, so one word of a row serves two
slots. Per two slots the window needs one word from each of eight stored
previous-frame rows (row y+4 comes from the beat just taken) and the matching
needs one word of current row y, nine reads in all. One SRAM holds four rows,
so it serves at most four of them, against 2C read cycles (six at 27 lanes,
four at 41). Beats are written in pairs, one word into each of the two row
buffers every two beats, so even the fill at one beat a cycle needs at most
one write a cycle on a port.

*Cost rows.* The four cost SRAMs share one address and form a 128-bit line.
A block row has 64 blocks of 8 lines each, 512 lines, which fill the SRAMs
exactly. A line holds ten 12-bit costs in 120 of its 128 bits, so eight lines
hold costs 0 to 79 and cost 80 of each block sits in a 64 x 12 register file.
Each line is read, added to the ten row sums with saturation at 4,095 and
written back in the cycle after the registered read. On the first cell row of
a block row a line is written without a read, and on the last the finished
costs go to the argmin instead of back to memory. A block takes eight line
updates while the lanes work through its four cells of a row, that is in 4C
cycles. At two cycles a cell that is one read and one write every cycle,
which is the limit of one read port and one write port. The engine never
reads and writes one address in the same cycle.

The hand-off register is reloaded every 4C cycles. If the eight reads of a
block are issued from its hand-off on, the last add falls in cycle 9 after
it. At 27 lanes that is inside the 12 cycles before the next hand-off. At 41
lanes the next hand-off comes after 8 cycles, so the reads of a block must be
issued two cycles before its hand-off, or the adds of lines 6 and 7 would use
the next block's sums.

*Prior.* A block's prior is one byte ({dx, dy}), so 4,096 blocks take 4,096
bytes, 1,024 words over the two SRAMs, four blocks a word, written with the
byte mask. Each block is read once on cell row 4r and rewritten by the
smoother about a block row later, so the store is updated in place. The load
on either port is far below one access a cycle.

Flops
~~~~~

.. list-table:: Largest flop groups
   :header-rows: 1

   * - Group
     - Size
     - Flops
   * - window
     - 81 cells x 16 bits
     - 1,296
   * - hand-off register
     - 81 row sums x 12 bits
     - 972
   * - lane accumulators (27 lanes)
     - 27 x 3 x 12 bits
     - 972
   * - cost 80 register file
     - 64 x 12 bits
     - 768
   * - smoother rows
     - 2 x 64 blocks x 16 bits
     - 2,048

These groups hold 6,056 flops before the lane pipeline registers and the
control are counted, and all of them become scan flops. The window is the
widest fan-out. Each window cell feeds one lane, and the current cell feeds
all of them.

Timing budgets
~~~~~~~~~~~~~~

The derates are set for every corner, early and late, on cells and nets.
Standard cells get 5% OCV both ways with the Grade 1 6% on the late side at
ss and on the early side at ff. The SRAM has a typical view only, so its
instances get 10% both ways with the same Grade 1 factors. An instance derate
replaces the design's, so the SRAM values are set on their own.

.. list-table:: Derates
   :header-rows: 1

   * - Corner
     - Cells late
     - Cells early
     - SRAM late
     - SRAM early
   * - ss, 1.60 V, 100 C
     - 1.113
     - 0.95
     - 1.166
     - 0.90
   * - ff, 1.95 V, -40 C
     - 1.05
     - 0.893
     - 1.10
     - 0.846

A register-to-register path at ss has 12.5 - 0.35 = 12.15 ns, which is
12.15 / 1.113 = 10.9 ns of library delay. The lane datapath, the saturating
add, the argmin compare tree and the smoother's divide are each pipelined to
fit it. Hold is met at ff with 50 ps of uncertainty.

SRAM read data arrives about 0.6 ns after the falling edge (0.38 to 0.53 ns in
the typical view, times 1.166), that is at about 6.85 ns. That leaves
12.5 - 6.85 - 0.35 = 5.3 ns, roughly 5 ns after setup, so every SRAM output is
registered in a flop beside the macro with no logic in between, within the
view's 27.6 fF output load. The cost update then has a whole cycle for the
saturating add and the write to port 0, including the wire round the macro
end. All SRAM timing rests on the typical-only view and is an estimate.

.. list-table:: Port budgets (our side, from the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Budget
   * - grid in, ``grid_ready``
     - 12.5 - 5.0 - 0.35 = 7.15 ns
   * - flow out, ``flow_ready``
     - 12.5 - 6.3 - 0.35 = 5.85 ns
   * - APB in, APB out and ``irq``
     - 25 - 11 - 0.35 = 13.65 ns each way
   * - scan ports in ``func``
     - 12.5 - 5.0 - 0.35 = 7.15 ns (chain 7, 25 - 5.0 - 0.35 = 19.65 ns)
   * - every port in ``shift``
     - 40 - 10 - 0.35 = 29.65 ns

Every port but ``flow_ready`` is registered, so these budgets hold one flop and
the wire to the pin. ``flow_ready`` steers the flow FIFO's buffer enables
through a few gates, so the FIFO is held at the flow pins and this port has
the least slack of the group (see the timing report). With 11 ns on each side of a 25 ns APB cycle, every transfer has one wait
state. Paths between ``clk`` and ``pclk`` and from the reset ports to the
first synchronizer stage are bounded to 12.5 ns without clock latency and
have no hold check.

The SRAM view limits the slew on address and mask pins (22 a macro, 220 in
all) to 0.04 ns, the edge of its characterized table. At ss only a large
driver right at the pin reaches that, so these pins are driven from flops
beside the macro. Trial placement reports their slew with real wire. If a cell
meets 0.04 ns there at ss, the pins are driven that way. Otherwise they are
listed as macro pins with that reason and held to the design's 1.0 ns, and
SRAM timing stays marked as an estimate. Trial placement gave 0.45 to 0.65 ns
at ss on the 188 pins that switch, and an inv_16 gives 0.034 ns only from a
10 ps input slew, so the pins are listed as macro pins (see *Placement at 41
lanes*).

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle sized for 45% starting utilization. We count
utilization as the standard-cell area of the synthesized netlist, with every
flop counted as its scan twin, plus the SRAM area, over the core area less the
keep-out. For a width W = 1.5 H and a keep-out of (W / 5)\ :sup:`2` =
0.09 H\ :sup:`2`, the free core area is 1.41 H\ :sup:`2` (the core margins of a
few micrometres are left out here).

.. list-table:: First estimate of the outline
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, about 36,000
     - 0.45 mm\ :sup:`2`
   * - SRAMs, 10 x 683.1 x 416.54 um
     - 2.85 mm\ :sup:`2`
   * - placed area
     - 3.30 mm\ :sup:`2`
   * - free core area at 45%
     - 3.30 / 0.45 = 7.33 mm\ :sup:`2`
   * - height
     - sqrt(7.33 / 1.41) = 2.28 mm
   * - outline
     - 3,420 x 2,280 um
   * - keep-out
     - 684 x 684 um

The SRAMs are 86% of the placed area, so the outline depends little on the
cell count. A cell area 10% over the estimate moves each side by less than 1%.
The floorplan script computes the outline from the netlist in the same way
(with the core margins), and the outline is fixed at RTL freeze from the
measured area.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 7c7ff07. At that point synthesis gave 446,298
um\ :sup:`2` of standard cells with the flops counted as their scan versions,
and the ten SRAMs take 2,845,385 um\ :sup:`2`. At 45% of the core less the
keep-out this gives a die of 3,431.60 x 2,287.52 um (7.85 mm\ :sup:`2`,
44.9% starting utilization), with a keep-out of 686.32 um on a side. The
flow settings now hold this outline. Any later RTL change needs a reason from
a report, a review finding or a failing test.

Keep-out
~~~~~~~~

A square of one fifth of the width (686.32 um at the frozen outline) in the
north-east corner is kept for the SoC's thermal sensor and process monitor. It
is blocked for cells, wires and power on every layer. Rows, rails and straps
stop at its edge. Grade 1 wants the sensor beside the hottest logic, which is
the matching lanes (see *Power density by unit* below), so the lanes and the
window are placed in an L round the keep-out's south-west corner (1,601.20 um
up, 2,745.28 um across).

The floorplan check holds them there by measure, on the placed and on the
routed DEF. The centroid of the lanes' cell area must lie within 350 um of the
keep-out's south-west corner, and at least half of that area within 300 um of
the keep-out's edge. For the lanes and the window each, the area-weighted mean
distance from the keep-out's edge must be at most 250 um, and nine tenths of
the area must lie within 450 um. The centroid and share alone would pass a
unit that sits half at the corner and half far away, and the mean and the
90th percentile fail it. The lanes have about 190,000 um\ :sup:`2` of cells
and the region about 490,000 um\ :sup:`2`. Spread evenly over the region, the
lanes would put about three quarters of their area within 300 um, a mean
distance of about 210 um and nine tenths within 380 um, so the bars leave
room for the repair and clock buffers that join them after placement. Cells
keep their unit's name only on registers and macros. Every other cell is
given the unit of the cells that it drives, and the measure counts the cells
so assigned.

The SoC should place the thermal sensor within 100 um of the keep-out's
south-west corner, inside the keep-out, because that is where the lanes'
centroid lies.

Macros
~~~~~~

Every face of the SRAM carries signal pins. In R0 port 0 data and two port 1
address bits are on the south face, port 1 data on the north, port 0 controls
on the west and port 1 controls on the east. The rules follow from that:

* The SRAMs are placed only in R0, MX, MY or R180, so that their met4 supply
  bars stay vertical under the met5 straps.
* Every macro keeps a channel of at least 60 um on all four faces, the core
  edge included.
* SRAMs come in pairs of rows, and the upper row is flipped (MX), so that
  both rows' read data opens into the channel between them, where the read
  registers sit. Writes reach the outer faces round the macro ends, which the
  whole cycle of the write path allows.

The placement follows the data and puts the lanes against the keep-out. The
four history SRAMs form a 2 x 2 block in the north, 60 um below the core's top
edge, with its east face 360 um west of the keep-out. Their read channel opens
east onto the window, which sits in that 360 um band beside the keep-out's
west side. The lanes fill the band and wrap the keep-out's south-west corner
into a south arm that runs below the keep-out to 120 um short of the east
edge. The four cost SRAMs form a second 2 x 2 block in the south-east, against
the east and south channels, directly under the south arm. A band of 250 um
between the cost SRAMs and the lanes holds the hand-off register and the cost
adders. They read the cost lines in the read channel and write them on the
outer faces (north for the upper row in MX, south for the lower row in R0),
round the macro ends. The two prior SRAMs are stacked in the south-west
corner, where the smoother writes them and the cost engine reads a block's
prior once per block. The flow FIFO sits in the band at the east edge between
the cost SRAMs and the keep-out, next to the flow pins.

The floorplan script finds the macros by instance name and places them by
these rules. Rows stop 2.76 um short of the keep-out's west side, because
cells at a row end touching the keep-out's obstruction broke the met1 spacing
rule. Soft blockages keep the gap between the columns of each SRAM pair and
the channel east of the history free of logic. During global placement three
kinds of exclusive region hold cells: the lanes and the window in the L, the
flow FIFO in the east band, and each SRAM's 32 read registers in a 20 um strip
along its read face. The regions are removed after global placement, so that
repair and clock buffers can be placed among these cells. Everything else
(input stage, history logic, argmin, smoother, frame control, APB and the
crossings) goes where global placement puts it, which is between the SRAM
blocks and beside its pins.

.. code-block:: text

     2288 +------------------------------------------------+--------------+
          |             H0 (MX)      H1 (MX)      window  |              |
          |  input      --- history read ---->    and     |   keep-out   |
     grid |  stage      H2 (R0)      H3 (R0)      lanes   |   686 x 686  |
     (W)  |                                               |              |
          |                                    +----------+--------------+ 1601
          |                                    |  lanes (south arm) | FIFO |
          |                                    +--------------------+      | flow
          |   P0 (MX)                             hand-off, adders  |      | (E)
     1022 |   -------    smoother   argmin  <--- C0 (MX)    C1 (MX)        |
          |   P1 (R0)                            -- cost read --         |
          |              APB, frame control,     C2 (R0)    C3 (R0)        |
        0 +---- crossings ---- clk, pclk, resets, APB, irq, scan (S) -----+
          0                  919          1900    2385   2745          3432

Positions are in micrometres and the drawing is not to scale. Dashed lines
are the read channels between flipped pairs. The floorplan check measures the
lanes against the keep-out as described under *Keep-out*.

Read registers
~~~~~~~~~~~~~~

An SRAM's read data pin (``dout1``) may drive 27.6 fF in the view, and the
register's D input takes 1.6 fF at ss, which leaves 25.9 fF for the wire. The
maximum extraction rules give a minimum-width wire between two neighbours at
minimum spacing 0.232, 0.234 and 0.252 fF/um on met1, met2 and met3, so with
the worst of them the wire may be 103 um long. At that length the wire adds
about 1 ps (0.83 ohm/um on met1), against the 4.8 ns of slack that the read
leaves. At full load the data is valid 0.529 x 1.166 = 0.62 ns after the
falling edge, at 6.87 ns, and the register needs it by
12.5 - 0.35 - 0.45 (setup) = 11.70 ns. The load limit therefore sets the
distance. Every read register must lie within 100 um of its pin
(``read_register_distance``), measured manhattan from the centre of the SRAM
pin to the centre of the register's D pin. The floorplan check measures this
on the placed and routed DEFs. It follows the data through any buffers that
repair added and names them, and it fails on any gate between the pin and the
register.

Release 1.0 did not meet the rule. One 20 um strip along the whole 683 um
read face held an SRAM's 32 registers during global placement, but the pins
take only 387 um of the face (143.7 to 530.6 um from the macro's west edge),
so 109 of the 312 registers came to lie 101 to 463 um from their pins, each
behind one or two repair buffers. The strip is now cut into one region for
every four bits, reaching halfway to the next group's pins and 30 um past
the outer pins. On the layout of release 1.1 the worst read register lies
69.6 um from its pin and none is behind a buffer. Bits 24 to 31 of C3
(cost line bits 120 to 127) have no register.

Pins
~~~~

Every pin has a fixed place, which we set in the pin table
``flow/pin_table.tsv`` and the floorplan script places. Nothing is left to
the pin placer, so the order is the same in every run and the grid-update
block, which abuts on the west, can put its own pins opposite ours.

Each row of the table is one group of pins. It gives the edge, the layer,
the centre of the first pin in micrometres from the die's south-west corner
(y on the west and east edges, x on the south edge) and a pitch. The pins of
the row follow in the order written, one pitch apart, so that a bus such as
``grid_data[0:31]`` runs in bit order from south to north or from west to
east. The rules are:

* Every port of ``ofe`` is in exactly one row.
* Every pin centre lies on a routing track of its layer.
* No pin is closer than 60 um to a die corner, and the flow pins stay at
  least 60 um below the keep-out.

The floorplan stops with an error on a port missing from the table, a name
in it that is not a port, two pins that overlap, or a pin off its track. A
pin off its track would be moved to the nearest free one and could swap
places with its neighbour. The floorplan check then holds every pin of a
placed DEF to the table, on its edge and layer, within half a track of its
position and in bit order (``scripts/pin_table.py``).

Pins on the west and east edges are on met3 and pins on the south edge on
met2, each on the layer whose tracks run into the die from that edge. The
pitch is ten tracks, 6.80 um on met3 (track pitch 0.68 um, offset 0.34 um)
and 4.60 um on met2 (0.46 um, offset 0.23 um). A pin is the layer's minimum
width across (0.30 um on met3, 0.14 um on met2) and 1 um long into the die,
which is above the minimum area of both layers.

.. list-table:: Pin groups
   :header-rows: 1

   * - Group
     - Pins, in order
     - Edge and layer
     - Centres (um)
     - Faces
   * - grid
     - ``grid_valid``, ``grid_data[0]`` to ``grid_data[31]``, ``grid_ready``
     - west, met3
     - y 1633.02 to 1857.42
     - input stage
   * - flow
     - ``flow_valid``, ``flow_data[0]`` to ``flow_data[15]``, ``flow_ready``
     - east, met3
     - y 1298.46 to 1414.06
     - flow FIFO
   * - APB
     - ``pclk``, ``presetn``, then ``psel``, ``penable``, ``pwrite``,
       ``paddr[0]`` to ``paddr[11]``, ``pwdata[0]`` to ``pwdata[31]``,
       ``prdata[0]`` to ``prdata[31]``, ``pready``, ``pslverr``, then ``irq``
     - south, met2
     - x 1150.23 to 1550.43
     - register block
   * - clock
     - ``clk``, ``rst_n``
     - south, met2
     - x 2149.81 and 2154.41
     - root of the ``clk`` tree
   * - test
     - ``scan_en``, ``test_mode``
     - south, met2
     - x 1750.07 and 1754.67
     - roots of their trees
   * - scan
     - ``scan_in[k]``, ``scan_out[k]`` for each chain k
     - south, met2
     - one pair in each band, chain 7 at x 1131.83
     - first and last flop of the chain

The grid pins face the input stage, which writes the history SRAMs (a 2 x 2
block at x 919 to 2385, y 1261 to 2216). They are centred at y = 1745, the middle of that block, and span
224 um. The flow pins face the flow FIFO at the east edge, which is held between
y 1272 and 1601, below the keep-out, and the pins stay 60 um clear of it. They are centred at y = 1356.

The APB register block, the frame control and the crossings sit on the south
edge between the prior SRAMs (x 65 to 748) and the cost SRAMs (x 1900 to
3367), so the APB group is centred on that gap at x = 1350. ``pclk`` and
``presetn`` are at its west end and ``irq`` at its east end, three pitches
from the bus. The root of the ``clk`` tree faces the middle of the registers
at x = 2150, with ``rst_n`` beside it. Its position is the one clock row of
the table, so the root can be moved by changing one number. ``scan_en`` and
``test_mode`` drive trees of their own that reach the whole core, so they
sit near the middle of the south edge at x = 1750.

Chains 0 to 6 are stitched in seven bands from west to east, and each chain
runs up the west half of its band and down the east half, so that it starts
and ends at the south edge. Chain k's pair lies within the k-th seventh of
the south edge (490.23 um each), clear of the other groups. For example,
chain 0 is at x 244.95 and chain 6 at x 3186.65. Chain 7 holds the ``pclk``
flops of the register block, so its pair sits just west of the APB group.

Spare cells
~~~~~~~~~~~

Once the base layers are out, a functional fix must be made in metal only. It
can use only cells that are already placed, so the block carries spare cells
in groups spread over the standard-cell area. A typical fix is a gate or two
in a register's next-state cone, one more register bit, or a mux on a control
signal. One group holds enough for two such fixes:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Use
   * - tie
     - conb_1
     - 1
     - ties the group's inputs low, its high output is free
   * - inverter
     - inv_2
     - 2
     - polarity, a small buffer
   * - NAND, NOR
     - nand2_2, nor2_2
     - 2 each
     - any two-input function with the inverters
   * - AND-OR
     - a21oi_2, o21ai_2
     - 1 each
     - an enable or a clear folded into a next-state term
   * - mux
     - mux2_2
     - 1
     - a control that picks between two sources
   * - XOR
     - xor2_2
     - 1
     - a parity or a compare bit
   * - buffer
     - buf_2, buf_8
     - 1 each
     - a long net or a heavy load
   * - flop
     - sdfrtp_2
     - 2
     - a register bit with asynchronous reset, scan-ready

A group is 15 cells and 166 um\ :sup:`2`. The logic has about 39,000 cells
and 11,600 registers, and we place 128 groups, one for every 300 logic cells
or 90 registers. That is 1,920 cells and 21,300 um\ :sup:`2`, about 4% of the
cell area, with 256 spare flops (2% of the registers), 1,536 spare gates and
128 ties.

The groups go where the logic is. After global placement the flow takes a
k-means of the logic cells' places, so a group's centre is the centre of
about 300 cells and the groups are densest in the lanes round the keep-out,
the cost engine and the window. Cells that global placement leaves over an
SRAM are counted at the SRAM's nearest edge, where legalization puts them.
Registers that the k-means leaves far out (the control and APB block by the
pins, the ends of the read channels) take a group that the others can spare,
the one whose registers lie nearest to their second group. Every register
must lie within 250 um (manhattan) of a group's centre. At that length a new
wire on met2 or met3 adds about 45 fF, which costs 0.15 to 0.28 ns at ss
behind a spare gate of drive 2 and up to 0.5 ns behind a small gate of the
design. A fix that goes out to a group and back therefore needs 0.5 to 0.9 ns
of slack on its path, which the block has at ss (1.47 ns at sign-off of
release 1.0). Group centres stay 30 um clear of the SRAMs, the keep-out and
the soft-blocked gaps between SRAM columns, and legalization places the cells
in the rows round the centre.

Inputs are tied to the low output of the group's own conb_1 and every output
is left open. The flops' clock pins are on the ``clk`` tree, so that a fix can
use a spare flop without a new clock branch. Their reset pins are tied low,
which holds them cleared, and their scan enable and scan data are low, so
they never shift. A fix on ``pclk`` moves the clock pin to a ``pclk`` leaf.
The gates and ties are ``dont_touch``, so no repair uses or resizes them. The
flops are left free, because the tree builder must connect their clock pins.
Every spare is named ``spare_GGG_KIND_N`` (group, kind and index, for example
``spare_017_nand2_1``), so an ECO script finds them by name.

The floorplan check holds the spares on the placed and on the routed DEF: the
number of groups, each group's mix, every input tied, no output connected,
and the distance from every register to its nearest group.

Power grid
----------

Signals use met1 to met4, and power uses met4 and met5. The grid has met1
rails on every row, vertical met4 straps and horizontal met5 straps, and its
block pins are on met5. The SRAMs' own met4 rings are strapped from the met5
straps above them.

The static drop is limited to 3% per rail, 48 mV at 1.60 V, at ss. The block
is flat, so the 48 mV is not shared with a lower level. The
specification gives 10 mW per SRAM at 80 MHz, and sign-off adds the view's
own clock energy of about 4.4 mW (two clock pins of the typical view at
80 MHz), so the grid is sized for about 14.4 mW per SRAM, 144 mW for the ten.
That figure rests on the typical-only view and is an estimate. The power of
the standard cells comes from the activity of the sustained workload run, and
the drop is known only after the first sign-off run.

Power density by unit
~~~~~~~~~~~~~~~~~~~~~

To find the hottest logic we took the sign-off power run of the layout of
commit ea2753d (the sustained workload's activity at ss, on extracted wires)
and summed each cell's power by unit, over the unit's cell area. Registers and
macros carry their unit's name. Every other cell is counted with the unit of
the cells that it drives (``scripts/unit_map.py``). Fill, taps and antenna
diodes are left out, and so are the 30 port buffers of unread APB inputs, which drive nothing.

.. list-table:: Power by unit, layout of ea2753d, ss
   :header-rows: 1

   * - Unit
     - Cells
     - Cell area (um\ :sup:`2`)
     - Power (mW)
     - Density (W/cm\ :sup:`2`)
   * - lanes (41)
     - 19,940
     - 194,439
     - 20.48
     - 10.5
   * - cost engine
     - 8,232
     - 99,626
     - 6.31
     - 6.3
   * - smoother
     - 4,809
     - 81,813
     - 1.17
     - 1.4
   * - window
     - 3,623
     - 49,382
     - 3.63
     - 7.4
   * - history logic
     - 3,333
     - 37,335
     - 4.27
     - 11.4
   * - argmin
     - 2,316
     - 23,660
     - 2.79
     - 11.8
   * - input stage
     - 507
     - 5,538
     - 0.70
     - 12.7
   * - flow FIFO, frame control, prior logic, APB, crossings
     - 2,179
     - 23,828
     - 1.23
     - 5.2
   * - clock trees
     - 896
     - 15,166
     - 11.92
     - 78.6
   * - one SRAM (view plus the specification's 10 mW)
     - 1
     - 284,539
     - 14.45
     - 5.1

The lanes draw 20.5 mW, 39% of the standard cells' 52.5 mW and three times
any other unit's logic, at 10.5 W/cm\ :sup:`2` of cell area. The clock trees
draw 11.9 mW, spread over the die with the registers, most of it in the leaf
buffers among the lanes' and window's registers. The input stage, the argmin
and the history's own logic are denser per cell area (11.4 to
12.7 W/cm\ :sup:`2`), but each draws about a fifth of the lanes' power or
less over a small area, so none makes a hot spot of its own. The lanes are
therefore the hottest logic and the unit held against the keep-out, with the
window (3.6 mW) beside them. Over the footprint of the region that holds them
(0.57 mm\ :sup:`2`) the lanes and window come to about 4.2 W/cm\ :sup:`2`,
against 5.1 W/cm\ :sup:`2` over an SRAM's footprint, so the L lies between
two SRAM blocks of similar density. The SRAM figure rests on the typical-only
view and is an estimate.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Each clock edge draws a burst of charge from the rails, and the grid cannot
bring it in from the block's pins as fast as the cells draw it. Decap cells
near the switching logic supply it, so that the local supply drops by no more
than an allowed amount. The kit's ss libraries at 1.40 V and 1.60 V put cell
delays 1.23 to 1.49 times apart, so a droop of 70 mV makes cells 8 to 17%
slower by linear interpolation, and the flops and majority gates of the worst
path 12 to 13% by the tables of those cells.
The worst path at ss in release 1.0 (4.25 ns of launch clock and 9.75 ns of
data) then uses up its 1.47 ns of slack. We therefore allow 70 mV (4.4% of
the 1.60 V supply) on top of the static drop.

On the sign-off workload at ss the standard cells draw 51.96 mW and the SRAM
clocks 44.5 mW (the view's own power, an estimate). At 80 MHz and 1.60 V that
is a charge of 406 pC and 348 pC per cycle, 754 pC in all. The
specification's 10 mW of each SRAM is drawn inside the macro, from its own
array and supply capacitance, which the abstract does not show, so the decap
covers the clock energy at the macro's pins only. Taken from decap alone
within the allowed droop the charge needs 754 pC / 70 mV = 10.8 nF. Nets that
are held high in a cycle hold charge too. The sign-off extraction at tt gives
571 pF of wire on 41,974 nets, and the pins add about 0.2 nF. Up to 254 pF of
that is charged in each cycle, and about half of the rest is high, so we
count 0.26 nF, which leaves 10.5 nF to place. This takes the whole cycle's
charge from the decap, which is an upper bound, because the grid brings
charge in during the cycle too.

An AC analysis of each decap cell with the kit's models at ss, 1.60 V and
100 C (``scripts/decap_capacitance.sh``) gives:

.. list-table::
   :header-rows: 1

   * - Cell
     - Width um
     - fF
     - fF/um\ :sup:`2`
   * - decap_12
     - 5.52
     - 50.8
     - 3.4
   * - decap_8
     - 3.68
     - 31.1
     - 3.1
   * - decap_6
     - 2.76
     - 21.3
     - 2.8
   * - decap_4
     - 1.84
     - 11.6
     - 2.3
   * - decap_3
     - 1.38
     - 6.6
     - 1.8

Filled into every free gap of the routed layout of release 1.0, the decap
cells would hold 12.3 nF, so the target takes about seven eighths of the free
sites. The flow fills every gap with decap, ranks each decap cell by its
distance to the nearest lane or window cell, clock tree cell or SRAM edge,
keeps the nearest until they hold 10.5 nF and puts plain fill in the rest.
Decap is never placed against a tie cell, which keeps a free site on either
side.

The block-wide figure hides the lanes. The lanes and the window draw 24.1 mW,
188 pC a cycle, but their region is dense with cells, and its own gaps hold
only about 0.85 nF of decap. Taken from those alone, the charge would drop
the supply by some 220 mV. The rest comes from the decap round the region
through the met1 rails and the met4 and met5 straps, which is why the lanes
rank first. How far the supply inside the region drops in the cycle needs a
dynamic analysis of the grid, which neither the flow nor sign-off makes, so
the droop in the lanes is not known.
This happens after routing and the ECO, together with the fill. On this kit
decap cells have no signal pins and only li1 and the met1 rails, like fill,
and placed before routing they would take the sites that timing repair and
antenna diodes need after it. The Liberty leakage of a decap cell is 3 to
4 pW, so the decap adds under 1 uW. ``make reports`` gives the decap's total
capacitance, its share by nearest neighbour and its leakage.

Clock tree
----------

The clock pins are on the south edge, ``clk`` at x = 2,150 um below the
middle of its registers and ``pclk`` at x = 1,150 um beside the APB block, and
both trees are rooted there. The ``clk`` tree is the large one. Its sinks are
11,464 registers and the twenty SRAM clock pins, spread over the whole die
but the keep-out.

*Where the delay goes.* On the first routed trial of the new floorplan the
clock path to the latest register at ss ran through the port's driver
(0.13 ns), the root buffer at the pin (0.50 ns), seven trunk levels of
clkbuf_16 and clkbuf_8 (0.41 to 0.66 ns each) and the leaf buffer (0.52 ns),
5.2 ns in all. Each trunk buffer drove two to five buffers with 0.15 to
0.26 pF at input slews of 0.24 to 0.41 ns. The wire itself costs little. A
0.6 um trunk on met3 has about 0.08 ohm/um, so even 1 mm of it between two
buffers adds only a few picoseconds of RC. The insertion delay is therefore
set by the number of levels, at about 0.55 ns a level at ss with the 6%
derate.

*Budget.* The farthest register groups from the ``clk`` pin are the input
stage and the history's west column, about 1.8 mm west and 1.8 mm north
(3.6 mm of trunk), and the top of the lanes' west arm, 0.5 mm east and
2.2 mm north. The registers fill about 760 leaf clusters of 15. At two to
three branches a level that takes six to seven levels above the leaves, and
a level every 0.5 mm also covers the 3.6 mm, so the two needs share the same
levels. With the root and the leaf that makes eight to nine levels. At about
0.55 ns a level and 0.13 ns for the port's driver that is 4.5 to 5.1 ns at
ss, but the upper levels drive short, light trunks and run nearer 0.45 ns,
and the first routed trial came to 4.3 ns at its mean. We budget 4.3 ns of
insertion delay at ss and 0.3 ns of skew over the whole tree. The skew
budget is our own. It keeps the hold repair small, since every 0.1 ns of
skew between neighbouring leaves must be paid in hold buffers at ff, and it
keeps the port registers well inside sign-off's bar for a block with macros
(within 3% of the period or 500 ps of their mean). The register clock pins
must stay under 150 ps of slew at tt, which the tree builder's aim of 0.2 ns
at ss keeps. A tighter skew bound of 0.15 ns made
the tree builder add a level (0.4 ns) and 15% more cells. Release 1.0
met the latency budget (3.85 ns mean at ss in the fourth whole sign-off) but
not the skew budget (0.64 ns), because the branches behind clock gates are
balanced only coarsely against the rest (run record *Clock tree to its
budget*).

*Skew.* The 0.3 ns hold at ss over every register clock pin, gated or not,
as sign-off counts it (``clock_skew_ns``), and over the 256 spare flops,
which are sinks of the ``clk`` tree like any register. The SRAM clock pins,
which sign-off leaves out of that figure, are held to the same 0.3 ns in the
flow's clock report. A clock gate adds 0.44 ns (at 10 fF) to 0.91 ns (at
50 fF) at ss to its branch, and the tree builder starts the gated branches
that much earlier. It balances on placement estimates, though, and routing
does not load the die evenly. Round the keep-out's corner the routed trunk
nets carried about 1.6 times their estimated wire capacitance (1.2 times in
the west), so in release 1.0 the lanes and the window arrived up to 0.45 ns
late (0.64 ns of skew in sign-off). The routing stage therefore balances the
tree again on wires extracted at ss, after detailed routing and before the
hold repair on those wires, and then resizes each SRAM clock buffer so that
its pin arrives with the register mean. The root and the first level are
left as they are, because a resized first-level buffer left the root net
narrowed below the trunk width. On the layout of release 1.0 the balance
brought the skew to 0.365 ns in sign-off. On the release 1.1 layout its only
round made the skew worse and was undone, and sign-off read 0.72 ns, so the
budget is not met. The run record *Clock skew to its budget* has the
attempts and the figures. Hold buffers should stay near the 914 of
release 1.0.

*Hold.* Scan chains are stitched by location after global placement, and
seven of ten hops then crossed from one clock leaf to another. At ff in shift
mode such a hop between distant leaves needs hold buffers for the skew and
the early derate on the clock paths that the two flops do not share. Once the
tree stands, the flow restitches each chain so that the flops of one leaf
follow each other. Each chain keeps its flops, ports and course across the
die.

Trunk nets, from the root to the last level before the leaf buffers, run on
met3 and met4 at twice minimum width and spacing. The leaf nets use the
ordinary rules. The limit on clock nets is 0.5 ns of transition. A script of
our own reads the routed database and measures every trunk net of both clocks
for layer, width and spacing. Every trunk net must be measured, not a
sample.

Clock gates are sdlclkp cells behind the wrapper, placed at unit level (for
example the window's gate, which opens once a slot). Their test enable is on
``scan_en``. The tree is built through them, and the trunk rule applies to
the nets above the leaf buffers whether or not a gate lies on the way.

Constraints
-----------

There is one constraint file per mode, ``func`` and ``shift``, arranged by
clock and interface. Both read the shared port groups and the Grade 1
tightening script. Only that script sets derates, transition limits and the
clock trunk rule, and the flow sources it as well, so no other file repeats
those values.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Port delays
   * - ``func``
     - ``clk`` 12.5 ns, ``pclk`` 25 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - grid 5.0 ns, flow 6.3 ns, APB 11 ns, scan 5.0 ns
   * - ``shift``
     - both 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1, resets inactive
     - 10 ns on every port

Every input is driven by a buf_2 and every output loaded with 10 fF in both
modes. The crossings and reset ports are bounded as described under timing
budgets. Every other exception in the files has its reason written beside
it.

Revision 2: a metal-only change
-------------------------------

Revision 2 adds IRQ_STATUS.OVERRUN and IRQ_ENABLE.OVERRUN and reads ID as
0x4F46_4532 (*Occupancy-flow engine: interface*, *Registers*). The base
layers of release 1.1 are fixed, so the change is made on the spare cells that
1.1 placed, in metal and via layers alone. No cell is added, removed, moved or
resized. The RTL change is a patch in ``eco/`` that make applies to a copy,
and the layout change is a script on the release 1.1 database, which make
rebuilds byte for byte from the frozen scripts.

Next states that change
~~~~~~~~~~~~~~~~~~~~~~~

Six registers of the APB block get a new next state. The others, the ports and
the clocks are untouched.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision 2 next state
     - Change in metal
   * - ``irq_status[2]`` (new)
     - set = frame end and FRAME_DONE and not cleared, hold = OVERRUN and not
       written 1
     - spare flop, four NAND2 and an O21AI
   * - ``irq_enable[2]`` (new)
     - ``pwdata[2]`` on a write of IRQ_ENABLE, else hold
     - spare flop and a MUX2
   * - ``irq``
     - adds OVERRUN and its enable
     - NAND2 and A21OI in place of the old NOR2
   * - ``prdata[2]``
     - adds OVERRUN at IRQ_STATUS and its enable at IRQ_ENABLE
     - NAND2, NOR2, buffer, MUX2, A21OI and an inverter after the old cone
   * - ``prdata[1]``
     - ID bit 1 is now 1
     - a MUX2 on the frame-count term of the existing AND-OR
   * - ``prdata[0]``
     - ID bit 0 is now 0
     - the ID term of the existing AOI tied low

The new logic reads only nets that the 1.1 netlist already has, and each of
them is checked by its function before the change (``eco/rev2_nets.txt``,
checked by ``scripts/eco_nets.py`` on random vectors biased so that the
address decodes are reached). The ones that matter most are the write decodes
of IRQ_STATUS and IRQ_ENABLE (``_01791_``, ``_01811_``), the clear of
FRAME_DONE (``_01792_``), the read decodes (``_01695_`` is word 3 inverted,
``_01689_`` words 4 or 6), ``presetn_early`` and its inverse, and the old next
states of ``irq`` and ``prdata[2]``. The equivalence check of sign-off then
proves the whole changed netlist against the patched RTL, synthesized again.

The overrun flop's next state is written as one O21AI so that it needs no
inverter::

   next = set | (overrun & ~clear2)
        = ~((frame_end_n | done_kept_n) & ~(overrun & clear2_n))
   frame_end_n = ~(snapshot_taken & frame_done_taken)
   done_kept_n = ~(irq_status[0] & clear0_n)

ID bit 1 uses the existing A22O of ``prdata[1]``. Its A-term was the frame
count bit under word 6 and ``presetn_early``. It now takes the net for words
0 or 6 under ``presetn_early`` (``net9405``) and a MUX2 that passes the count
bit, or 1 where ``paddr[4]`` is 0. Under that net, ``paddr[4]`` is 0 only at
word 0, so word 6 still reads the count and word 0 reads 1.

Spares used
~~~~~~~~~~~

Each new gate takes the free spare of its kind nearest the register that it
feeds, or nearest the spare of the gate that drives it, in the order of the
script's table. Three groups lie within 130 um of the APB registers, and the
next (079) is 768 um away (manhattan), so the change fits in those three:
group 091 (in the APB logic, centre at 1,405 by 53 um), 004 (1,477 by 30 um)
and 057 (1,468 by 167 um). It uses six of their six NAND2 and three of their
three MUX2.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Left in the group
   * - 091
     - 2 flops, 2 NAND2, A21OI, O21AI, MUX2, inverter, buf_2, tie (low and
       high)
     - inverter, 2 NOR2, XOR2, buf_8
   * - 004
     - 2 NAND2, A21OI, MUX2
     - 2 inverters, 2 NOR2, O21AI, XOR2, buf_2, buf_8, 2 flops
   * - 057
     - 2 NAND2, NOR2, MUX2
     - 2 inverters, NOR2, A21OI, O21AI, XOR2, buf_2, buf_8, 2 flops

That is 17 gates and flops and one tie of the 1,920 spare cells, and 125
groups stay whole. The read path's MUX2 lands in group 057, 178 um (centre to
centre) from the word 3 decode, whose own cell (nand3_1) gave 1.13 ns of slew
there at ss in a trial. A spare buf_2 beside the decode drives that wire
instead. The read path's NOR2 is taken next to its NAND2 in group 057, so
that the path crosses between the groups twice and not four times.

Registers, clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both flops come from group 091. Their clock pins leave the ``clk`` leaf
``clknet_leaf_47_clk``, which keeps its six other sinks, and join the
``pclk`` leaf ``clknet_leaf_4_pclk`` of the nearest APB register on an
ungated leaf (``irq_enable[1]``). The ``clk`` leaf keeps five sinks: the two
flops of group 004, ``u_cdc.u_answer_sync.stage1`` and ``q``, and
``u_frame_ctrl.taken_lambda[2]``. It is routed again, so those three
registers see a new clock arrival, which the sign-off of revision 2 times
with the rest (hold at ff, and the port-register skew of ``clk``). Their reset pins leave the group's tie and
join that register's ``presetn`` tree net (``presetn_tree_1_net_1``), and
their scan enables its ``scan_en`` net (``scan_en_tree_1_net_7``).

Chain 7 is cut between the two chain neighbours on ungated ``pclk`` leaves
nearest the new flops, ``irq_enable[0]`` and ``irq_enable[1]``, which lie on
the same leaf. The chain then runs ``irq_enable[0]``, ``irq_status[2]``,
``irq_enable[2]``, ``irq_enable[1]``, so chain 7 grows from 100 to 102 flops.
The whole order is in the integration notes.

Routing
~~~~~~~

Every net that gains or loses a pin is routed again, and no other. The script
writes the edited layout with those nets unrouted, turns every other signal
net into special wiring shape for shape, so that the router can neither move
nor reroute it, routes the touched nets, and splices their wiring into the
edited DEF. Fill and decap stay as they are. The routing and antenna checks
then run on the whole spliced layout. In the trial, 46 nets were routed again
with 5.0 mm of wire in all, 2.6 mm more than before, on met1 to met4, so the
met5 and via4 masks do not change.

Timing
~~~~~~

All new paths are in the ``pclk`` domain (25 ns) or in scan shift (40 ns),
besides the three ``clk`` registers on the rerouted leaf.
The longest new wire is about 250 um, which costs up to 0.5 ns at ss behind a
drive-2 spare, and the ``pclk`` register paths had more than 10 ns of setup
slack at ss in release 1.1 (12.71 ns; 12.67 ns on revision 2). The APB
inputs arrive 11 ns into the cycle, and their new loads add under 1 ns: the
worst changed path, from ``paddr`` to ``prdata[1]``, went from 7.23 to 6.87
ns of setup slack at ss. On revision 2 every changed path holds at least
0.16 ns of hold slack at ff (*Release 1.2* run record).
Hold at ff: the new flops sit on the same ``pclk`` leaf as both chain
neighbours, so the shift paths see no skew beyond that leaf's, and every new
functional path runs through at least one gate from a ``pclk`` register or
from an APB input, whose earliest arrival the constraints set.

Electromigration
----------------

The block goes into a Grade 1 part with a 15-year mission, so every wire and
via must carry its current for that long. Sign-off does not check
electromigration (EM), so we check it ourselves on each signed-off layout:
the power grid in one script, and every routed clock and signal net in
another.

Limits
~~~~~~

The kit's technology LEF gives the limits, all at a junction temperature of
90 C:

.. list-table::
   :header-rows: 1

   * - Layer
     - Average (DC)
     - rms (AC)
   * - met1, met2
     - 2.8 mA/um
     - 6.1 mA/um
   * - met3, met4
     - 6.8 mA/um
     - 14.9 mA/um
   * - met5
     - 10.17 mA/um
     - 22.34 mA/um
   * - mcon
     - 0.36 mA a cut
     - none
   * - via
     - 0.29 mA a cut
     - none
   * - via2, via3
     - 0.48 mA a cut
     - none
   * - via4
     - 2.49 mA a cut
     - none

The LEF states neither the lifetime nor the failure criterion behind these
figures, and li1 has none. We assume that they stand for 10 years (87,600
hours) of continuous use at 90 C. The cuts have no rms limit, so we give each
cut 2.18 times its average limit, the kit's ratio of rms to average for the
metals on either side (an assumption). No layer has a peak limit, so peak
currents are reported but not judged.

The mission is 15 years. Vehicle profiles spend most of their hours well
below the Grade 1 ambient maximum of 125 C, but we have no profile for this
SoC, so we assume the whole 15 years (131,400 hours) of continuous operation
at a junction temperature of 125 C. That is the temperature at which the
checks pass or fail. The Grade 1 worst case that we report against is a
junction of 150 C (125 C ambient and 25 C of rise in the package), and the
timing corner's 100 C is the lower end of the table.

The average limit follows Black's equation for the median life,
t ~ J^-n exp(Ea / kT). For the same failure fraction over the mission,

   J_mission = J_kit * exp((Ea / nk) (1/T_wire - 1/T_kit)) * (t_kit / t_mission)^(1/n)

with Ea = 0.9 eV and n = 2 and T_wire the junction temperature plus 5 C. The
kit gives neither constant. n = 2 is the exponent usually taken for aluminium
lines and 0.9 eV lies at the upper end of the energies quoted for them, but a
lower n is the harsher choice for a longer life at a higher temperature, so
each report also gives the worst usage under (Ea, n) = (0.7, 2), (0.9, 1)
and (0.7, 1). Under n = 1 the factor at 125 C falls to 0.038. The 5 C is the wire's own heating that we
assume the kit's rms limit allows. The rms limit holds that heating, so it
falls only with the wire's resistance, by sqrt(R(90 C) / R(Tj)) with a
temperature coefficient of 0.0039/K. ``scripts/em_limits.py`` holds these
constants.

.. list-table:: Factors on the kit's limits for the 15-year mission
   :header-rows: 1

   * - Tj
     - Average
     - rms
   * - 100 C
     - 0.462
     - 0.985
   * - 110 C
     - 0.323
     - 0.971
   * - 125 C (design point)
     - 0.196
     - 0.950
   * - 135 C
     - 0.143
     - 0.937
   * - 150 C (Grade 1 worst case)
     - 0.092
     - 0.919

At the design point, for example, a minimum-width met1 wire (0.14 um) may
carry 77 uA on average, and a single via1 cut 57 uA. An item that passes at
125 C and fails by 150 C is listed with the temperature at which it reaches
its limit.

Corner of the currents
~~~~~~~~~~~~~~~~~~~~~~

EM wears the metal by the long-term current, so the currents are the largest
that a part can draw for long: the fast process at 1.95 V (the kit's highest
characterized supply), 100 C (ff_100C_1v95 Liberty, whose leakage is the
highest), with the capacitance of sign-off's maximum extraction. Fast cells
against maximum wire capacitance do not occur together, so this overstates
the charge a little. The activity is the sustained workload of sign-off's
power run, frames back to back at 80 MHz. The SRAMs draw the specification's
10 mW and their view's clock energy, scaled to 1.95 V by the square of the
supply.

Power grid: the supply current flows one way, so its average is checked on
every met1 rail segment, met4 and met5 strap segment and via array of VDD
and VSS, with the current through each block supply pin and into each SRAM's
supply connection named. The block's supply pins are its met5 straps, which
the SoC can reach only at their ends, at the west and east edges, and the
rows beside the keep-out only from the west. Each strap end is tied to the
SoC's supply through 0.1 ohm (*Supply droop*). An SRAM's current is spread
over its supply pin shapes by length, because the abstract shows no taps
inside the macro.

Clock and signal nets: each transition moves a charge Q = C V through a wire
segment or via, where C is the capacitance downstream of it (wire and pins,
the wire scaled to sign-off's extraction of the net). The current is taken as
a triangle whose base is the driver's output transition at the corner over
the Liberty's 20 to 80% span (t_b = t_tr / 0.6), with the shorter of the
rise and fall transitions. With r transitions a second,

* peak = 2Q / t_b,
* rms = sqrt(r 4Q^2 / (3 t_b)),
* average = r Q / 2, the charge carried in one direction, with no credit for
  the recovery that the reverse current gives.

A clock net makes two transitions a period at full activity, with clock
gating ignored (``clk`` at 80 MHz, ``pclk`` at 40 MHz, and scan shift's
25 MHz is lower). A signal net makes the larger of its workload rate and one
transition a ``clk`` cycle, so every data net is counted at full activity and
a glitching net at its measured rate. The ``scan_en`` and reset trees change
only between scan loads or at reset, so they are counted at a bound of two
transitions in 100 ``clk`` cycles, far above a scan load's two in about 1,640
shift cycles.

Results
~~~~~~~

On revision 2 (*Release 1.3* run record) no clock or signal net fails at
125 C. The worst are the single via1 cuts at the clock tree's clkbuf_16
drivers, at +0.13 on rms, which reach their limit at 129 C, and 54 clock
nets reach theirs below 150 C. The grid fails: 61 single-cut via4 arrays are
over their limit, the worst at an SRAM ring's corner at 1.42 mA against
0.49 mA, which revision 3 cures (*Revision 3: via arrays of the supply*).
Its thinnest margin left is +0.05 on a met4 strap at the keep-out's corner.
Under n = 1 both the clock vias and the grid would fail at 125 C.

Supply droop
------------

Each clock edge draws a burst of charge that the grid brings in from the
block's pins more slowly than the cells take it, so the local supply dips in
the cycle. The allowance is 70 mV on top of the static drop (*Decoupling
capacitance*). We model the grid and solve it in time, over the busiest
cycles, at ss for setup and at ff for hold.

Model
~~~~~

Both supply nets of the whole block are modelled: the met1 rails wherever
cells draw current, the met4 and met5 straps, the via arrays between met1,
met4 and met5 and the SRAMs' connections, with the kit's sheet and cut
resistances. Between VDD and VSS at each place sit the decap cells that lie
there (the capacitance of each master from *Decoupling capacitance*) and the
charge of nets that stay high, half of the capacitance to ground of the nets
that do not switch in the cycle, at their driver. Coupling capacitance
between signal nets holds no charge for the rails and is not counted.

Each cell also holds charge between its own supply pins, in the gates,
junctions and overlaps of its transistors. We found it for every cell of the
library with a 1 MHz AC analysis of the kit's transistor netlist, VPWR and
VPB driven against VGND and VNB, at ss (100 C, 1.60 V) and ff (-40 C,
1.95 V), in every held state: each combination of the inputs at a rail, and
for flops and latches both stored values with the clock low and high. A
state counts only when its outputs sit where the Liberty function puts them.
The figure depends on the state (an inv_1 holds 0.68 fF with its input high
and 1.56 fF with it low at ss), so the model takes each cell's least figure,
which also keeps it from counting an input gate twice with the quiet-net
credit (``flow/cell_capacitance.tsv``, made again and compared by ``make
cell-capacitance-check`` in about 12 minutes on three CPUs). The decap cells
come out at the figures above (decap_12 50.75 fF at ss), so the model takes
every cell from the table, and decap is 3% larger at ff. Fill, tap, diode
and tie cells have no transistors in the kit's netlist and add nothing; the
level shifters need a second supply, were not analysed, and a layout that
places one is refused. The n-well's junction to the substrate is not in the
kit's netlists and is left out. On revision 3 the cells add 218.5 pF at ss,
2% of the decap, a third of it in the lanes.

The SRAMs' own capacitance is left out, which overstates the droop at the
macros. The same analysis of the whole macro (277,250 transistors, 262,144
in the bit cells) did not reach an operating point within 20 minutes on
three CPUs in any of five tries, with the netlist as given, with the bit
cells' models moved to the top level and with the hierarchy expanded
beforehand.

The SoC reaches the met5 straps at their ends only (*Electromigration*). It
must hold each strap end at the corner's supply, 1.60 V at ss, with its own
noise included, through no more than 0.1 ohm, so the block's static drop and
droop are the only ones below the corner. The model ties each strap end to an
ideal source through 0.1 ohm. In revision 4 the SoC also reaches the met4
straps at their ends on the north and south edges and the met5 straps at the
keep-out's edge, and the model feeds those ends the same way (*Revision 4:
supply for the lanes*).

Each cell draws its charge per cycle, Q = P / (V f) from its internal and
switching power at the corner, as a triangle centred on its output's arrival
time with a base of twice its output transition (flops at their clock arrival
plus clock to output, clock tree cells at their clock arrival). The SRAMs
draw their clock energy in a pulse after the clock edge and the
specification's 10 mW as a steady current, and leakage is steady.

The workload is a smooth synthetic scene whose lane registers toggle 0.14 to
0.34 times a cycle, and a high-contrast frame toggles them nearly every
cycle. The case that must pass therefore puts every net of the lanes and the
window at one transition in the cycle, which bounds any frame, with the other
units at the workload's activity scaled to its busiest cycle. The busiest
cycle is the one in which the lanes and the window toggle most register bits
in the workload, and each unit's data power (all but the flops' clock
energy) is scaled by its own toggles in that cycle over its mean. The
workload's own busiest cycle is reported as well.

The transient solve starts from the static solution at average current and
runs three busiest cycles back to back. The droop at a node is the worst fall
of VDD minus VSS below its static value, and the drop that the cells see is
the static drop and the droop together.

Timing at the droop
~~~~~~~~~~~~~~~~~~~

A cell's delay at the lower supply is interpolated between the kit's
libraries: for setup between ss_100C_1v60 and ss_100C_1v40, for hold between
ff_n40C_1v95 and ff_n40C_1v65, by k = 1 + (r - 1) drop / dV, with r the
cell's ratio of delays between the two and the drop its static drop and
droop together. At 70 mV that makes cells 8 to 17% slower at ss. Each cell
gets the late derate of its corner times k (1.113 at ss, 1.05 at ff). That
slows launch clock and data for setup and the capture clock for hold, and
credits nothing on the other side, and the pessimism of the clock path that
launch and capture share is removed as sign-off does. Every path of the block
is timed again with sign-off's parasitics, and the worst setup and hold paths
through the region of the lanes and the window and of the whole block are
reported.

The droop check fails above 70 mV anywhere or on negative slack at the
droop.

Results
~~~~~~~

Fed at the strap ends, every layout fails the allowance (*Release 1.3* run
record). With the lanes and window at full activity the droop reaches
149.7 mV at ss and 243.9 mV at ff, on top of a static drop of 66.8 mV and
77.1 mV, worst against the keep-out's west edge, where the rows are fed from
2.7 mm away. The workload's own busiest cycle droops 93.6 mV at ss. The
cycle's charge at full activity (1,100 pC at ss) would take the 10.5 nF of
decap 105 mV down even if every decap cell shared it, so the cause is the
amount of decap, not its place. At that drop the worst lane path misses
setup by 2.4 ns and a lane path misses hold by 0.11 ns.

The timing needs less than the allowance. At 70 mV of droop on the lanes and
window alone the worst lane path keeps 0.39 ns of its 1.76 ns, so the path
covers about 90 mV of total drop, and with the static drop of the strap-end
feed only about 25 mV of droop is left for the cycle.

The cure is in the base layers: more decap near the loads (about 16 nF for
the full-activity cycle, more than the 12.3 nF that every free site could
hold) or a supply fed over the block's area. Revision 4 takes the second
(*Revision 4: supply for the lanes*).

Trial at placement
~~~~~~~~~~~~~~~~~~

That cure changes the floorplan, the grid or the decap plan, so a candidate
must be judged before it is routed. ``make droop-placed`` takes a stage
database after the clock tree (``PLACED_STAGE``) and works on a copy of it in
``PLACED_DIR``. The copy gets decap and fill in its free sites as the route
stage places them (*Decoupling capacitance*), and its DEF, netlist and the
parasitics that the flow estimates from the placement with its own layer
values are written out, one SPEF for ss and one for ff. The droop model and
the timing at the droop then run on these exactly as on a routed layout and
write the same reports. The activity and the SRAMs' power come from a
sign-off run of the same RTL (``PLACED_SIGNOFF``, revision 3's by default),
and the busy factors from the busy-cycle table.

The placed netlist is not the one whose activity was recorded, because the
route stage and the ECO add hold buffers, antenna buffers and diodes. Entries
of the activity that name no pin of the copy are counted in the log and
listed in ``activity_match.tsv``, and so are the copy's pins without an
entry, which take the activity that the timer carries on from their driver.
More than 5% of the pins without an entry stops the run, because the
activity then belongs to another design. A stage before the clock tree, one
without supply wiring and one that already holds decap are refused.

The trial errs in known ways. The estimate has no coupling capacitance, so
the quiet-net credit counts all of a net's capacitance as to ground, some
40 to 90 pF more than on the routed layout, under 1% of the decap. The layer
values are one set for both corners. At ss they give 12% less signal net
capacitance than sign-off's maximum extraction (16% less on the lanes' nets),
so the cycle's charge is 5% low, while at ff they come within 1% of the
minimum extraction. The slack before the drop is that of the placement,
without the route stage's repairs and the balance of the routed clock tree.

On release 1.1 the trial reads the droop of the lanes' region 4.1 mV low at
ss and 6.0 mV low at ff (2.7% and 2.5%), the static drop 3.4 mV and 0.6 mV
low, and the slack at the drop within 0.1 ns of the routed figure for setup
and 0.01 ns for hold (*Droop at placement* run record). The workload's own
cycle reads 6.0 mV (6.4%) low at ss. Every region gets the routed verdict. A candidate judged at placement is therefore read with
3% (at least 7 mV) added to its droop and 4 mV to its static drop, and with
0.1 ns of setup and 0.02 ns of hold in hand at the drop. The small control
regions of the frame controller and the output read about 10% low, so a
candidate that passes there by less than that is routed before it is
trusted.

Revision 3: via arrays of the supply
------------------------------------

Fed at the ends of its met5 straps, the grid of revision 2 breaks the
electromigration limit at 125 C in single-cut via4 arrays between met4 and
met5 (*Release 1.3* run record). Each SRAM's current is spread over its ring,
more than half of it on met3 bars that reach the met4 bars only at the
corners, so the arrays next to the corners of each ring carry up to 1.42 mA
against 0.49 mA. The core's arrays near the SRAMs and at the keep-out's
south-west corner carry up to 0.78 mA. A met4 strap or ring bar under a
1.6 um met5 strap leaves room for one 0.8 um cut.

Revision 3 is revision 2 with more cuts in those arrays, made in the via4,
met5 and met4 masks. Every via4 array of VDD and VSS whose current exceeds
half a single cut's limit at 125 C (0.244 mA) becomes a column of cuts along
its met4 strap or ring bar (0.8 um cuts at 0.8 um spacing), seven on an SRAM
ring and five in the core, with a met5 landing of 1.6 um by the column's
length across the strap. The selection is repeated on the solve of the
changed grid until it adds nothing, because current moves to the arrays that
got more cuts. The list is ``eco/rev3_vias.tsv``, which
``scripts/via4_upgrade.py`` writes from the grid solves.

A column is centred on its strap where the metal under it allows, and
otherwise shifted along the strap in steps of one cut pitch, keeping a cut
under the strap, so that its met4 lies on the strap or ring bar that is
already there. Near a ring's corner the bar ends 1.4 um past the strap, and
beside the keep-out the core straps end 0.8 um short of its edge, so those
columns run away from the end. The met4 of the new arrays lies on existing
metal of the same net, but it is new shapes in the DEF, so met4 is not one
of the frozen layers. No cell, signal net or pin shape changes.

A column fed at one end does not share its current evenly. The check takes
each array's most loaded cut from a ladder of its cuts, with the kit's met4
and met5 sheet resistance between them and the cut's resistance, fed at one
end and drained at the strap (29% of the current on one cut of five, 26% of
seven). More cuts than seven add little, because the cut nearest the feed
keeps most of its share.

The met5 landings reach up to 4.8 um beyond the strap. The neighbouring
strap of the other net lies 12 um away, so a landing keeps at least 7.2 um of
spacing, and its width is met5's minimum. The abstract shows the landings as
met5 obstructions, because the SoC may otherwise route met5 between the
straps. Each landing lies over its own strap or ring bar, so no signal wire
runs under it.

The trial on revision 2's activity and parasitics passes every class at
125 C. The thinnest margins are +0.05 on a met4 strap at the keep-out's
corner, which the change does not relieve, and +0.11 on an SRAM ring array.

Revision 4: supply for the lanes
--------------------------------

Revision 3 cannot hold the lanes' supply. On the completed droop model
(*Supply droop*, *Model*) its bound case droops 133.0 mV at ss and 212.8 mV
at ff on 63.7 mV and 73.5 mV of static drop, and the workload's busiest
cycle 88.0 mV at ss. At that drop the worst lane path misses setup by
2.02 ns at ss and a lane path misses hold by 0.089 ns at ff. Revision 4 is a
new layout of revision 2's RTL, from synthesis to GDS, with a grid and a
decap plan chosen for the bound case. Function, registers, ports, pins,
outline, keep-out and the placement of the lanes beside it are revision 2's.

Causes
~~~~~~

Three things set the droop: the charge that a cycle draws, the capacitance
that can give it before the grid does, and how fast the grid refills that
capacitance from the pins. In revision 3's bound case at ss a cycle draws
1,056 pC, 425 pC of it in the lanes, 345 pC in the SRAMs' clocks, 90 pC in
the window and 88 pC in the clock tree. Revision 3 holds 10.49 nF of decap,
0.17 nF of quiet nets and 0.22 nF of the cells' own capacitance, so the
charge alone would take it 97 mV down even if every farad shared it. Its
grid reaches the lanes only from the west ends of 1.6 um met5 straps,
2.7 mm away, which gives the 64 mV of static drop at the keep-out's west
edge. The droop is nearly even across the block, because the whole block's
decap supplies the lanes through met4 and met5.

Candidates
~~~~~~~~~~

Supply pins at more edges
   The vertical met4 straps run on to the north and south edges and are
   block pins there, 201 ends on the north edge and 252 on the south. The
   north edge has no signal pins and the south edge has its signal pins on
   met2, so no signal pin moves. The lanes are then fed from the north edge
   about 680 um away. The met5 straps that stop at the keep-out's west edge
   can also be fed at that end by the SoC, inside the keep-out, which puts a
   feed right at the worst place. With 1.6 um straps that end would carry
   4.1 mA against 3.2 mA (*Release 1.3* run record); an 8.0 um strap end
   takes 15.9 mA at 125 C.

A wider grid
   met5 carries no signals in the block, so its straps can widen without
   taking signal tracks. At 4.8, 8.0 and 11.2 um they cover 35%, 59% and 82%
   of met5, and the gap left between two straps for the SoC's own met5
   falls from 12 um (1.6 um straps) to 5.6 um at 8.0 um and 2.4 um at
   11.2 um. A denser met4 grid would take met4 signal tracks from the lanes'
   region, which is the most congested, and is not tried.

Decap near the loads
   The flow fills every free site with decap (target 40 nF, which no layout
   reaches) instead of stopping at 10.5 nF, so every layout holds about
   12.2 nF. In the routed trials, widening the lanes' band from 360 to
   500 um put 1.26 nF of it nearest the lanes instead of 0.88 nF, and a cost
   unit's arm of 150 um 1.58 nF, but both move the window away from the
   keep-out, and at 500 um its mean distance is 254 um, over the floorplan
   rule's 250 um.

Less switching charge by RTL
   Operand isolation, glitch reduction in the difference and sum trees and
   no toggling while idle all lower the workload's charge. None lowers the
   bound case, which holds every net of the lanes and the window at one
   transition a cycle whatever the RTL does with them, and isolation gates
   would take decap sites in the lanes' region and add logic to the lane
   paths. Revision 4 takes none of them, so the RTL is revision 2's. The
   model does not count glitches (*Supply droop*, *Model*), so this
   choice leaves the bound case's own error where it was.

Timing margin in the lane paths
   A pipeline stage in the lane paths would add latency where the lanes'
   sums are handed to the cost engine, far less than the frame's margin
   (132,236 of 200,000 cycles), but it adds a register stage to each of the
   41 lanes, whose clock pins draw charge in every cycle. It is
   only taken where the timing at the drop still fails once the grid is
   chosen.

Hold at ff at the drop
   The drop slows the capture clock at ff, worst on paths from a lane's
   accumulator into ``u_cost.handoff`` behind its clock gate. The routed hold
   repair keeps 0.2 ns instead of 0.05 ns at the core's registers. Its
   working parasitics read about 0.03 ns more than the final extraction, and
   the drop takes up to 0.09 ns. The first layout of revision 4 kept 0.2 ns
   at every register: the repair then placed 1.1 ns of hold buffers on the
   ``flow_ready`` port path, which became the worst setup path at ss and set
   the allowance below at 38.8 mV. The registers of the units at the ports
   (``u_input``, ``u_output``, ``u_apb``, ``u_cdc`` and the reset
   synchronizers) keep release 1.1's 0.05 ns: the repair reads a hold
   uncertainty of 0.2 ns on the clock pins of the other 11,499 registers
   (``routed_hold_core_margin``, ``routed_hold_port_units``), in its own
   session only, so that sign-off's constraints stay as they are.

Each candidate was built to its clock-tree stage and judged there with the
droop trial at placement (*Trial at placement*), with the activity of
revision 4's sign-off run, since the candidates share its synthesized
netlist (``make rev4-candidate-X``, settings in ``rev4/candidates/``). The
routed trials of A to D came first, on an earlier model without the cells'
capacitance, and set the order in which the candidates were tried. The
placement trials were run afterwards on the completed model.

.. list-table:: Candidates at their clock-tree stage, bound case, droop on static drop and slack before and with the drop (make rev4-candidate-X)
   :header-rows: 1

   * - Candidate
     - Change
     - Decap, nearest the lanes
     - ss
     - ff
     - Setup at ss, with the drop
     - Hold at ff, with the drop
   * - A
     - met4 pins at the north and south edges, met5 4.8 um, decap in every free site
     - 12.23 nF, 0.89 nF
     - 84.8 mV on 16.4 mV
     - 145.6 mV on 19.8 mV
     - 1.479 ns, -0.294 ns
     - 0.079 ns, -0.059 ns
   * - B
     - A with met5 8.0 um
     - 12.23 nF, 0.89 nF
     - 72.3 mV on 12.8 mV
     - 126.0 mV on 15.4 mV
     - 0.894 ns, -0.723 ns
     - 0.086 ns, -0.040 ns
   * - C
     - B with the lanes' band at 500 um and the cost unit's arm at 150 um
     - 12.19 nF, 1.62 nF
     - 59.4 mV on 11.6 mV
     - 106.7 mV on 13.9 mV
     - 0.925 ns, -0.250 ns
     - 0.090 ns, -0.027 ns
   * - D
     - B with met5 11.2 um and the lanes' band at 500 um
     - 12.22 nF, 1.30 nF
     - 61.5 mV on 10.0 mV
     - 105.7 mV on 12.0 mV
     - 0.577 ns, 0.045 ns
     - 0.101 ns, 0.026 ns
   * - E
     - B fed at the keep-out's edge too
     - 12.23 nF, 0.89 nF
     - 44.1 mV on 6.2 mV
     - 93.3 mV on 7.6 mV
     - 0.894 ns, 0.157 ns
     - 0.086 ns, 0.019 ns

The figures at placement rest on the placement's estimated parasitics and
read within the margins of *Trial at placement* (3% of the droop, 0.1 ns of
setup); the routed figures of revision 4 are in *Results*.

Chosen
~~~~~~

Revision 4 is candidate E with the changes below, which act after the
clock tree: the routed hold margin of 0.2 ns at the core's registers, the
second cuts at the clock drivers, the tighter test trees and the ring
columns. At placement the met4 pins and 4.8 um straps (A) take the bound
case at ss from revision 3's 133.0 mV to 84.8 mV, the 8.0 um straps (B) to
72.3 mV, and the feed at the keep-out's edge (E) to 44.1 mV. Only E and D
keep positive slack on every path with their drop at placement. Routed,
revision 4 droops 42.3 mV on 6.4 mV of static drop at ss. The two
candidates that gain most beside those are not taken in this revision. Both
widen the lanes' band to 500 um, which puts more decap beside the lanes and
fails the floorplan rule on the window (mean distance 259 um in C and
255 um in D by the floorplan check of their routed trials). C's narrow cost
arm (59.4 mV) also cost the cost unit's line paths 0.6 ns of setup in its
routed trial. D's 11.2 um straps (61.5 mV with the band) leave 2.4 um of
met5 between straps, no track for the SoC, and its routed trial left one
clock trunk narrowed after repair beside the history; they stay the next
step if the SoC does not need met5 over the block. A pipeline stage is not
needed: every path keeps positive setup slack at ss with its drop.

The bound case at ff stays over the allowance, at 96.1 mV on 7.6 mV of
static drop in the routed layout. At ff the leaf clocks, the SRAMs' clock
pulses and the lanes all switch within about 1.5 ns, so the decap gives
most of the charge before the grid can, and the droop is about twice that
at ss on every candidate. The hold check at ff with that drop is what it
endangers, and it passes: the worst hold slack at ff falls from 0.106 ns to
0.086 ns with each cell's drop.

Other changes
~~~~~~~~~~~~~

* Each single cut between a clock driver's output pin and the first branch
  of its net gets a second cut in the ECO stage where the kit's spacing
  allows (``clock_cut_layers``): 1,255 added, 302 refused, most of them
  mcons hemmed in by the pin or the rails, and every cut held to the
  spacing of wide metal from a macro's obstruction.
* The met4 strap at the keep-out's corner, the thinnest EM margin of
  revision 3, is fed from the north edge and from the keep-out's edge now
  (EM in *Results* below).
* The spare groups are placed by the flow as in release 1.1, so the groups
  beside the APB registers hold their NAND2 and MUX2 again.
* The same second cuts go to the signal nets driven by a clkbuf_16 or
  buf_16 (``clock_cut_driver_masters``), for ``net7654``, a scan input's
  clkbuf_16 port buffer whose single via1 failed signal EM in the first
  layout. The dont_touch test and reset trees are left out: they are held
  still in mission mode, and a second cut on a scan_en tree net left a met1
  hole under the kit's minimum area.
* The scan_en and test_mode trees' upper levels are drawn within 700 um
  (6 loads) and 1,400 um (3 loads) instead of 1,000 and 2,500 um: under the
  8 um met5 straps sign-off's extraction put two of their pins at 1.107 and
  1.031 ns of slew at ss in the first layout.
* SRAM ring arrays (stage ``11_rings``, ``scripts/ring_columns.py``). Where
  an 8 um strap ends up over the end of an SRAM's met4 ring bar, the grid
  generator draws only the cuts that fit the overlap: in the first layout
  six single-cut and ten two- or three-cut arrays, which carry the current
  of the ring's met3 bars at its corners. After the ECO stage, each ring
  array with fewer cuts than a whole strap gives (five) becomes a column
  along the bar, with as many cuts as the bar and the met5 spacing to the
  other net allow, up to seven, centred on its strap where the room allows:
  the single cuts at the north ends of the south row get three, the others
  five. Only via4 and met5 of the supply change; the stage checks the
  layout against the routing rules, and the abstract keeps the landings as
  met5 obstructions.

Allowance
~~~~~~~~~

The allowance of *Decoupling capacitance* is the drop at which the cells of
the worst path at ss, slowed by it, use up the path's slack. ``make
droop-allowance`` finds it with the timing at the drop itself: every cell
gets the same drop in turn, and the zero of the worst setup slack is
interpolated. On revision 4 the worst path at ss without a drop is
``flow_ready`` into ``u_output.buffer`` (1.412 ns), but under an even drop
the smoother's divider path (``u_smoother.weighted_y`` into
``dividend_y``) runs out first: 0.692 ns at 30 mV, 0.449 ns at 40 mV,
0.206 ns at 50 mV and -0.036 ns at 60 mV, so it has no slack left at
58.5 mV of total drop. Less the bound case's 6.4 mV of static drop,
revision 4's allowance is 52.1 mV of droop (``DROOP_ALLOWANCE_MV``). The
first layout of revision 4, with the hold margin at every register, gave
38.8 mV, set by the ``flow_ready`` path at 0.694 ns. The bound case at ss
(42.3 mV) is within the allowance, and the bound case at ff (96.1 mV) is
not. Scan shift kept the plan's 70 mV: its setup slack at ss is 10.4 ns, so
its check is the hold at the drop. From release 2.1 on, each case has an
allowance of its own, derived from the check at risk there (*Allowances by
case*), and revision 4's figures by that rule are given there.

Results
~~~~~~~

Revision 3 against revision 4 on the completed model, each on its own
sign-off run's parasitics and activity (``make droop-rev3``, ``make
droop-rev4``, ``make droop-timing-rev3``, ``make droop-timing-rev4``); droop
on top of the static drop, rail to rail, worst location:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3
     - Revision 4
   * - bound case at ss
     - 133.0 mV on 63.7 mV
     - 42.3 mV on 6.4 mV
   * - bound case at ff
     - 212.8 mV on 73.5 mV
     - 96.1 mV on 7.6 mV
   * - workload's busiest cycle at ss
     - 88.0 mV on 48.7 mV
     - 26.5 mV on 5.5 mV
   * - workload's busiest cycle at ff
     - 119.0 mV on 57.4 mV
     - 56.5 mV on 6.5 mV
   * - charge of the bound cycle at ss
     - 1,056 pC
     - 1,073 pC
   * - decap, quiet nets, cells' own at ss
     - 10.49, 0.17, 0.22 nF
     - 12.14, 0.18, 0.23 nF
   * - worst setup slack at ss, before and with the drop
     - 1.675 ns, -2.022 ns
     - 1.412 ns, 0.657 ns
   * - the same in the lanes and window
     - 1.760 ns, -2.022 ns
     - 1.553 ns, 0.657 ns
   * - worst hold slack at ff, before and with the drop
     - 0.076 ns, -0.089 ns
     - 0.106 ns, 0.086 ns

Revision 4's worst setup path before the drop is ``flow_ready`` into
``u_output.buffer``, the port budget's path, and with the drop a lane's
``select_previous`` into ``difference_distance`` (0.657 ns). The worst hold
path at ff is ``pwdata[3]`` into ``u_apb.prior_clear_pending`` (0.106 ns),
and with the drop ``u_output.buffer[3][8]`` into ``u_output.buffer[2][8]``
(0.086 ns), a path into a register of a port unit, which keeps the
0.05 ns margin.

In scan shift at 25 MHz, with every flop toggling, the droop reaches
84.9 mV at ss and 159.9 mV at ff on 4.5 mV and 5.4 mV of static drop
(``make droop-shift-rev4``; first layout 84.2 and 158.5 mV, revision 3
204.2 and 332.9 mV on the earlier model), over the 70 mV that shift keeps.
Setup in shift keeps 10.44 ns. Hold in shift at ff falls from 0.106 ns to
-0.010 ns at the drop (``make droop-timing-shift-rev4``; first layout
-0.047 ns) on two paths: ``u_cost.line_costs[33]`` into the D pin of
``u_argmin.level_1[1][29]``, a check that the timer makes in shift although
the flop takes its scan input while scan_en is high, and
``u_argmin.level_3[1][0]`` into the scan input of ``u_smoother.line[0][9]``
(-0.008 ns), a shift path between core registers, which keep the 0.2 ns
margin.

The grid passes its EM limits at 125 C in every class but one (``make
em-grid-rev4``, with the feed at the keep-out's edge). The ring columns
(*Other changes*) take the single-cut ring arrays, which reached -0.56 when
judged a cut in the first layout, to a pass. Three columns of five cuts at
the south ends of the south row's VDD ring bars still fail, the worst at
``u_cost.g_sram[2]`` with 2.92 mA against 2.44 mA (-0.16). Each carries the
corner's current, 1.59 mA, and its strap covers three of its five cuts at
the bar's end, so the check takes it as fed at that end, where the worst cut
takes 0.368 of the current (0.292 for a strap across the middle). Two more
columns would not fit: the other net's strap leaves room for five cuts. Of
the routed nets none fails at 125 C, ``net7654`` included, and 22 clock nets
reach an EM limit below 150 C (the worst ``clknet_2_2__f__00645_`` at
134.4 C, a single via1 whose second cut was refused), against 54 in revision
3 (``make em-signal-rev4``).

Revision 5: an ECO on revision 4
--------------------------------

Revision 5 is a scripted ECO on revision 4's routed database. Revision 4's
RTL, scripts and layout stay as they are, and make rebuilds its DEF byte for
byte before the ECO starts. Three stages follow revision 4's last one, each
on the database of the one before (``rev5/rev5.mk``, settings in
``rev5/settings.tcl``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Change
   * - 12_hold
     - ``flow/shift_hold.tcl``
     - a delay cell at each listed scan shift endpoint
   * - 13_cuts
     - ``flow/clock_cuts_eco.tcl``
     - second cuts and wider first pieces at the drivers of 22 clock nets
   * - 14_rings
     - ``scripts/ring_feeds.py``, ``flow/def_stage.tcl``
     - the south row's VDD ring bars fed from their second straps

Hold in scan shift
~~~~~~~~~~~~~~~~~~

In shift every flop toggles, so the drop at ff (159.9 mV in revision 4)
slows the long capture branches of the trees much more than in the
functional mode. The two paths that failed at the drop share one cause: the
capture flop sits 0.45 ns further down the tree than the launch flop, below
the common point at ``clkbuf_1_0_0_clk``, and the drop of 120 to 160 mV on
that branch takes 0.17 ns of hold. One is a D pin, a check that the timer
makes in shift although the flop takes its scan input while scan_en is high,
and the other a scan input with a short wire. We fix both at the data end,
where a delay cell changes no clock, and with them every shift endpoint
within the same margin.

The list (``rev5/shift_hold_ends.tsv``, written by ``make rev5-hold-ends``
with ``flow/shift_hold_ends.tcl``) holds each shift endpoint whose hold
slack at ff, with revision 4's own shift drop on every cell and sign-off's
parasitics, is below 0.05 ns, the port units' routed hold margin. That is 79
endpoints: 55 in the argmin's compare levels, 8 in the cost rows' hand-off,
7 grid inputs, 3 lane selects, 2 smoother line registers and 4 others; 74
D pins and 5 scan inputs. Their slack without the drop is 0.134 to
0.219 ns, so the drop takes up to 0.175 ns. A
``sky130_fd_sc_hd__dlygate4sd1_1`` adds 0.103 to 0.139 ns of hold at ff and
costs 0.40 to 0.62 ns of setup at ss (``shift_hold.rpt`` of ``make
rev5-layout``, on the flow's extraction). The ECO must not make a new worst
setup path at ss, so an endpoint whose setup slack less 0.65 ns would fall
below the design's worst keeps its slack, if that is not negative at the
drop. One endpoint does so: ``u_output.buffer[2][8]``, the ``flow_ready``
path's register, at +0.040 ns with revision 4's drop, so 78 delay cells are
placed. The allowance at ss comes from the smoother's divider path under an
even drop, not from this path, and is derived again on revision 5's
layout.

Each delay cell takes the sites of the nearest run of decap and fill cells
within 30 um of its flop that is wide enough for it and a free site on
either side, beside no tie cell. Every other cell is locked, the script
fails if any moves, and the rest of each run takes fill. Only the two nets
of each delay cell are routed again, and the stage fails on any routing
violation. From this the plan derives the frozen table's bounds: at most one
cell added for each of the 79 endpoints; 158 nets for the delay cells, the
22 clock nets, the VDD net of 14_rings, and 45 more for the signal wires
that 13_cuts takes out around its cuts and the router's repair moves, 226 in
all; no cell removed, moved or resized. The frozen check counts no decap or
fill cell. The delay cells take 54 decap_12, 24 decap_8 and 6 decap_3 cells
and some fill, 3.5 pF of the 12.14 nF of decap.

The delay cells on grid inputs and on ``u_output.word_count`` move the
block's boundary timing: setup at ``grid_data`` bits 7, 8, 10 and 20 to 24
falls by 0.40 to 0.52 ns and at ``flow_ready`` into ``word_count[1]`` by
0.55 ns, within the port budgets, and the timing views of revision 5 replace
revision 4's (integration notes, *Revision 5*).

Clock nets and EM below 150 C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 4 left 22 clock nets that reach their EM limit below 150 C (worst
134.4 C). Each fails at the driver's output: a single mcon or via whose
second cut revision 4's cuts step refused, or a 0.14 um met2 piece between
the pin's via and the via2. Stage 13_cuts tries every place on a 10 nm grid
for a second cut, and where only signal wires are in the way (at most two
nets a cut) it takes them out and routes them again alone, with every other
wire held. On revision 5 it moved 14 signal nets, among them an SRAM read
net, three cost-row nets and a branch of the rst_n tree, so revision 5's
timing at the drop and sign-off run on the final layout, after this stage. Pins, cell obstructions, rails, clock nets and nets with a
routing rule are never moved. The first met1 and met2 pieces of each net
take a copy of the trunk rule with met1 at 0.23 um and met2 at 0.26 um. A
smaller driver would not help: above about 130 C the average current
decides, and it depends on the load and the clock rate alone.

SRAM ring connections
~~~~~~~~~~~~~~~~~~~~~

Each met4 bar of an SRAM's supply ring joins every met5 strap of its net
that crosses it, so the bar also carries current between the straps. At the
south row the strap at the bars' south ends is the best fed, from the met4
supply pins on the south edge, and it drives up to 2.92 mA into each bar
through a column of five cuts, which is as many as fit between the bar's end
and the other net's strap. That strap is a block pin, which revision 5 must
keep. In the grid EM solves of trial layouts the current a cut at the
hottest column stayed between 0.49 and 0.61 mA whatever the column's
length, because the column's own resistance is much of the path's. Taking the end columns away moves
the same current to the next strap's column, and a longer column there
carries more. What lowers it is feeding the bar from further off.

Stage 14_rings therefore takes away the column at each end of the six
south-row VDD bars, grows the column on the next strap inward from five to
seven cuts towards that end, and takes away the via4 array that joins that
strap to the nearest met4 strap of the grid, 8.6 to 25 um from the bar. The
trials on revision 4's layout, each judged by ``make em-grid`` on revision
4's sign-off run:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst south-row ring connection at 125 C
   * - revision 4
     - 2.92 mA on 5 cuts, -0.163
   * - nearest grid feed of the end strap taken away
     - -0.120 (north end columns of three cuts now worst)
   * - end columns taken away
     - -0.121 at the north ends, then -0.094 with both ends
   * - both ends taken away, next columns grown to 7 cuts
     - 3.40 mA on 7 cuts, +0.005
   * - end columns kept, next columns grown to 7 cuts
     - 3.05 mA on 5 cuts, -0.201
   * - two or three columns taken away at each end
     - -0.050, -0.103
   * - both ends taken away, next columns grown to 7 cuts, their grid feeds
       taken away (revision 5)
     - 3.14 mA on 7 cuts, +0.089

Growing a column so that it overhangs its strap at both ends, or to eight
cuts and more, left part of the macro's current unaccounted in the grid EM
check, which then refuses the layout, so revision 5 keeps the far end of
each grown column on its strap. Taking the grid feeds away has a price: the
two via4 arrays left in the channel between ``u_cost.g_sram[2]`` and
``g_sram[3]`` rise to 1.62 mA, and the via4 class falls from +0.77 to +0.51
at 125 C (limit reached at 138.1 C instead of 143.6 C). With the feeds kept
the south row passes by +0.005 only. Every SRAM connection of the block,
north row included, reaches its limit between 125.0 and 129.4 C, so no
connection holds to 150 C. The plan's mission temperature is Tj 125 C for
every class; 150 C is a margin that the plan asks of the clock nets
alone.

Allowances by case
~~~~~~~~~~~~~~~~~~

Each bound case is judged against an allowance of its own, derived from the
check that the drop endangers in that case by the method of *Allowance*
(one drop on every cell, the zero of the worst slack interpolated): the
functional mode at ss from setup, at ff from hold, and scan shift at ss from
setup and at ff from hold. Only late derates grow in the timing at the
drop, so in a hold check at ff the drop acts on the capture clock's cells
alone, and the reconvergence credit takes back the shared part of the tree.
Where the slack is still positive at the end of the delay model's range
(200 mV at ss, 300 mV at ff), no zero is extrapolated and the allowance is
at least that drop less the static drop. Each allowance is the total drop
at the zero less the static drop of its own case and corner. None of these
allowances is a figure of the specification, and the timing at the drop
with each cell's own drop stays the criterion that nothing may fail. Hold at
ss in shift is not timed at the drop, and no allowance comes from it.

.. list-table:: Revision 4's allowances (``make droop-allowance`` on revision 4's layout)
   :header-rows: 1

   * - Case
     - Check
     - Total drop at zero
     - Static drop
     - Allowance
   * - functional, ss
     - setup
     - 58.5 mV
     - 6.4 mV
     - 52.1 mV
   * - functional, ff
     - hold
     - 81.8 mV
     - 7.6 mV
     - 74.3 mV
   * - shift, ss
     - setup
     - none up to 200 mV
     - 4.5 mV
     - at least 195.5 mV
   * - shift, ff
     - hold
     - 81.8 mV
     - 5.4 mV
     - 76.5 mV

Under an even drop the worst hold path at ff is a grid input into
``u_input.beat_data``, which has no launch clock and so gets no
reconvergence credit. Revision 5's delay cells sit on that path too.

Results
~~~~~~~

Revision 5 against revision 4, each on its own sign-off run (``signoff run
signoff/ofe_rev5.toml --record``, ``make em-grid-rev5``,
``em-signal-rev5``, ``rev5-droops``, ``droop-timing-rev5``,
``droop-timing-shift-rev5``, ``rev5-reports``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 4
     - Revision 5
   * - setup at ss, hold at ff (sign-off)
     - 1.412 ns, 0.106 ns
     - 1.407 ns, 0.106 ns
   * - hold in shift at ff, with each cell's drop
     - -0.010 ns (design), -0.008 ns (scan inputs)
     - +0.040 ns, +0.058 ns
   * - hold in shift at ss, with each cell's drop
     - 0.200 ns
     - 0.223 ns
   * - setup at ss and hold at ff, functional, with each cell's drop
     - 0.657 ns, 0.086 ns
     - 0.658 ns, 0.086 ns
   * - allowances: functional ss, ff; shift ss setup, ss hold, ff
     - 52.1, 74.3, at least 195.5, 80.1, 76.5 mV
     - 52.1, 105.8, at least 195.5, 86.7, 108.0 mV
   * - bound case at ss, ff
     - 42.3, 96.1 mV on 6.4, 7.6 mV
     - 42.2, 96.1 mV on 6.4, 7.6 mV (both within their allowance)
   * - scan shift at ss, ff
     - 84.9, 159.9 mV
     - 84.8 mV (within), 160.4 mV (over 108.0 mV)
   * - worst south-row ring connection at 125 C
     - -0.163
     - +0.089
   * - worst SRAM connection of the block, via4 class
     - -0.163, +0.77
     - +0.001 (north row, unchanged), +0.51
   * - clock nets at their EM limit below 150 C
     - 22 (from 134.4 C)
     - none (worst at 150.4 C)
   * - clk insertion delay and skew at ss
     - 4.81 ns, 0.26 ns
     - 4.81 ns, 0.26 ns
   * - power at ss, decap
     - 197.8 mW, 12.14 nF
     - 197.8 mW, 12.14 nF

Under an even drop the worst functional hold path at ff is no longer a grid
input, and the allowance at ff rose from 74.3 to 105.8 mV, so the bound
case at ff now passes. Shift at ff stays over its allowance: its droop
(160.4 mV) is twice the functional one because every flop toggles, and
what binds under an even drop is the hold of the register paths below the
trees' common point, which revision 5 fixed only where the real drop took
their slack under 0.05 ns. The timing with each cell's own drop, the
criterion that nothing may fail, passes in both modes at both corners. The
clk insertion delay stays over the plan's 4.3 ns: the ECO changed no clock
buffer.

Sign-off
--------

The installed sign-off command runs on the block's configuration in
``signoff/``, which includes the specification's limits. It checks the
testbench on RTL and netlists, equivalence, clock-domain crossings, timing in
both modes at both corners, electrical limits, the layout, the power grid,
IR drop, DRC and LVS. Our own scripts cover what it does not measure:

* a scan shift simulation through all eight chains,
* a short four-state simulation in which no control output is unknown after
  reset,
* the measurement of every clock trunk net,
* the floorplan check (utilization, keep-out, pin sides, macro orientation
  and channels, scan chains, routing layers),
* electromigration of the grid and of every routed net, the supply droop
  over the busiest cycle and the timing at that droop, on each signed-off
  layout (*Electromigration*, *Supply droop*).

On every landing CI runs ``signoff run --only lock,design,bench`` with
coverage and mutants on the delivered sources, revision 2's RTL (``rtl/``
with ``eco/rtl.patch``) with revision 5's bench (``eco/bench.patch`` and
``eco/rev5_bench.patch``), through revision 5's configuration (``make
rev5-function`` and ``rev5-mutants``). Release 1.1's RTL and bench are
simulated in its whole sign-off run in ``make signoff``. CI also runs the
current layout's flow through global placement and
scan stitching (revision 4's, on which revision 5's ECO is made) with the
equivalence check of its last netlist, the early sign-off on the placed
database and the floorplan check, and the analyses' and make's own cases.
``make signoff`` builds from a clean checkout to GDS and runs the sign-off
command and these scripts on release 1.1 and the current revision, and
``make signoff-earlier`` signs off the layouts in between. Until one such run passes, each miss stands in the pending
list of ``signoff/`` with its figure.

.. list-table:: Figures measured since the plan was written
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - cells at 27 and 41 lanes, LANES
     - 29,621 and 32,921, so LANES = 41
     - *Trial synthesis*
   * - outline at RTL freeze
     - 3,431.60 x 2,287.52 um
     - floorplan at commit 7c7ff07
   * - slew at SRAM address and mask pins
     - 0.45 to 0.65 ns at ss
     - *Placement at 41 lanes*
   * - ``bench_frame_cycles``
     - 132,236
     - sustained workload in the testbench
   * - static IR drop
     - 1.45 mV (0.09%), fed over the block's met5 pins
     - *First* and *Fourth whole sign-off*
   * - clock trunk layers and widths
     - all trunk nets on met3 and met4 at 0.6 um after the trunk repair
     - *Trunk rule*
   * - lanes against the keep-out
     - centroid 27 um from its south-west corner, 88.9% of their area
       within 300 um
     - *Fourth whole sign-off*
   * - ``clk`` insertion delay and skew at ss, hold buffers
     - 3.85 ns mean, 0.64 ns skew, 914 hold buffers
     - *Fourth whole sign-off*
