Occupancy-flow engine: interface
================================

The occupancy-flow engine (OFE) takes a stream of evidential occupancy grid
cells from the grid-update block and returns one motion vector per 4 x 4 cell
block to the tracker. This document gives everything that can be seen at the
ports and registers, with the numbers that a testbench needs. The algorithm is
defined in `Matching`_ and the frame sequence in `Frames`_.

Clocks and ports
----------------

The block has two clocks. ``clk`` runs the datapath, memories and frame
control at 80 MHz. ``pclk`` runs the APB registers at 40 MHz. The two are
asynchronous to each other.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 12.5 ns
   * - ``rst_n``
     - in
     - 1
     - (async)
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 25 ns
   * - ``presetn``
     - in
     - 1
     - (async)
     - APB reset, active low
   * - ``grid_valid``
     - in
     - 1
     - clk
     - a grid beat is offered
   * - ``grid_data``
     - in
     - 32
     - clk
     - one cell, see `Grid beats`_
   * - ``grid_ready``
     - out
     - 1
     - clk
     - the engine takes the beat at this edge
   * - ``flow_valid``
     - out
     - 1
     - clk
     - a flow word is offered
   * - ``flow_data``
     - out
     - 16
     - clk
     - one block's vector, see `Flow words`_
   * - ``flow_ready``
     - in
     - 1
     - clk
     - the tracker takes the word at this edge
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - pclk
     - transfer completes at this edge
   * - ``pslverr``
     - out
     - 1
     - pclk
     - unmapped address, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, active-high level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs (chains 0 to 6 on clk, 7 on pclk)
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs; each carries the last flop of its chain and
       has no meaning in functional use

Every output comes straight from a flop, and no path runs from an input port
to an output port. ``scan_en`` and ``test_mode`` must be 0 in functional use.

Streams
-------

Both streams use a valid/ready handshake. A beat or word is transferred at a
rising edge of ``clk`` where valid and ready are both 1. The sender may raise
valid at any time and must then hold valid and the data unchanged until the
transfer. ``grid_ready`` and ``flow_valid`` do not depend on the other side's
valid or ready in the same cycle.

Grid beats
~~~~~~~~~~

Each beat carries one cell. Cells come in raster order, x (column) fastest,
from (0, 0) to (255, 255), 65,536 beats a frame.

.. list-table:: ``grid_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - occupied mass, current frame (``occ_cur``)
   * - 23:16
     - free mass, current frame (``free_cur``)
   * - 15:8
     - occupied mass, previous frame (``occ_prev``)
   * - 7:0
     - free mass, previous frame (``free_prev``)

All masses are unsigned 8-bit values. The engine takes exactly 65,536 beats in
each frame, starting with the first beat transferred after the frame starts.
``grid_ready`` is 0 while no frame is running and after the last beat of a
frame has been taken, so beats of the next frame wait at the port until that
frame starts.

Flow words
~~~~~~~~~~

The engine sends 4,096 words a frame, one for each block, in block raster order
(block column fastest). Block (r, c) covers cells x = 4c to 4c+3 and
y = 4r to 4r+3.

.. list-table:: ``flow_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - ``dx``, two's complement, -4 to +4
   * - 11:8
     - ``dy``, two's complement, -4 to +4
   * - 7:0
     - confidence, 0 to 255

The vector is the motion of the block's content from the previous frame to the
current one. For example, an object at x = 10 in the previous frame and at
x = 11 in the current frame gives dx = +1. y grows with the row number, so
content that moved to a higher row gives a positive dy.

While ``flow_valid`` is 0, ``flow_data`` holds the last word sent (0 after
a core reset).

A stalled tracker (``flow_ready`` low) stops the engine once the flow FIFO's
eight words are full or owed, and it then takes no grid beat until the tracker
takes a word: at most 2,861 beats after the stall begins. The engine stops at
a cell boundary. No word is lost or repeated.

Matching
--------

This section defines the flow words exactly. The reference model follows it
step by step.

For a cell (x, y) the current frame gives ``occ_cur(x, y)`` and
``free_cur(x, y)`` and the previous frame ``occ_prev(x, y)`` and
``free_prev(x, y)``. A cell outside the frame (x or y below 0 or above 255) has
all four masses 0.

Displacements
~~~~~~~~~~~~~

The search covers the 81 displacements (dx, dy) with dx and dy from -4 to +4.
They are numbered k = 9 (dy + 4) + (dx + 4), so k = 0 is (-4, -4), k = 40 is
(0, 0) and k = 80 is (+4, +4). Displacement (dx, dy) compares the current cell
(x, y) with the previous cell (x - dx, y - dy).

Cost
~~~~

For block (r, c), displacement k and cell row i (0 to 3, y = 4r + i), the row
sum is

.. code-block:: text

   S(i, k) = sum over x = 4c .. 4c+3 of
             |occ_cur(x, y) - occ_prev(x - dx, y - dy)|
           + |free_cur(x, y) - free_prev(x - dx, y - dy)|
           + (i == 0 ? P(k) : 0)

   P(k) = lambda * (|dx - pdx| + |dy - pdy|)

where lambda is the penalty weight of the frame (PENALTY.LAMBDA, 0 to 15) and
(pdx, pdy) is the block's prior vector (see `Prior vectors`_). S(i, k) is at
most 4 x 510 + 15 x 16 = 2,280. The block's cost adds the row sums one row at
a time and saturates at 4,095 after each addition:

.. code-block:: text

   cost(k) = sat(sat(sat(S(0,k) + S(1,k)) + S(2,k)) + S(3,k))
   sat(v)  = min(v, 4095)

Best displacement and confidence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The best displacement k* has the lowest cost. Among equal costs the one with
the smaller ``|dx| + |dy|`` wins, and among those the lower k. A block with no
evidence and no penalty therefore gets (0, 0). The confidence is

.. code-block:: text

   second     = lowest cost(k) over all k other than k*
   confidence = min(255, second - cost(k*))

so two displacements of equal lowest cost give confidence 0.

Smoothing
~~~~~~~~~

The raw vector v(r, c) = (dx*, dy*) and weight w(r, c) (the confidence) of
every block are smoothed over the 3 x 3 blocks around it that lie inside the
frame (four at a corner, six on an edge, nine inside):

.. code-block:: text

   W   = sum of w over the neighbours
   SX  = sum of w * dx over the neighbours
   SY  = sum of w * dy over the neighbours
   out = v(r, c)                                   if W == 0
   out = (round(SX / W), round(SY / W))            otherwise

Rounding is to the nearest integer, with halves away from zero:
``round(n / d) = sign(n) * floor((2 |n| + d) / (2 d))`` for d > 0. For example
SX = 5 and W = 2 gives 3, and SX = -5 and W = 2 gives -3. The result always
lies between -4 and +4. The flow word of block (r, c) holds the smoothed
vector and the block's own confidence w(r, c).

Prior vectors
~~~~~~~~~~~~~

The smoothed vector of each block is stored as the block's prior for the next
frame. The prior store is valid once a frame has completed. It is invalid
after a core reset (``rst_n``) and for the first frame that starts after a
CTRL.PRIOR_CLEAR has been taken. While it is invalid, every block of the frame
uses (pdx, pdy) = (0, 0). A frame that is cut short by a core reset leaves the
store invalid.

Registers
---------

The registers sit on APB3 in the ``pclk`` domain. Addresses are byte
addresses of 32-bit registers. Reserved bits read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4F46_4531 (revision 1), 0x4F46_4532 (revision 2)
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0 ENABLE, 1 CONTINUOUS, 2 START (W1S), 3 PRIOR_CLEAR (W1S)
   * - 0x008
     - STATUS
     - RO
     - 0
     - 0 BUSY, 1 CORE_RESET, 2 START_PENDING
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - 0 FRAME_DONE, 1 CORE_RESET, 2 OVERRUN (revision 2)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - 0 FRAME_DONE, 1 CORE_RESET, 2 OVERRUN (revision 2)
   * - 0x014
     - PENALTY
     - RW
     - 0
     - 3:0 LAMBDA
   * - 0x018
     - FRAME_COUNT
     - RO
     - 0
     - frames completed since ``presetn``, wraps at 2^32

CTRL.ENABLE and CTRL.CONTINUOUS read back as written. Writing 1 to CTRL.START
sets the start-pending bit, and writing 1 to CTRL.PRIOR_CLEAR sets the
prior-clear pending bit. Both bits read back in CTRL until the core takes them
(see `Snapshots`_), and writing 0 to them has no effect.

STATUS.BUSY is 1 from the end of a write that sets CTRL.START until the frame
that it starts has ended (or until a snapshot with ENABLE = 0 drops the START),
and while any frame runs, with no gap when the snapshot at a frame's end
starts the next. In detail it is the OR of
the start-pending bit, the start bit of the snapshot that the core is taking,
and the core's busy level brought through a synchronizer. The core's busy
level rises at a snapshot that starts a frame and falls only at a snapshot
that starts none, or as the core logic enters reset. STATUS.CORE_RESET is
1 while the core domain is in reset, seen through a synchronizer. The table
in `Snapshots`_ bounds how long each of these takes to follow.
STATUS.START_PENDING is the start-pending bit.

IRQ_STATUS.FRAME_DONE is set when a frame has ended (its last flow word was
accepted). IRQ_STATUS.CORE_RESET is set when the core domain enters reset.
Both are cleared by writing 1. If a set and a clear meet in one cycle, the set
wins. ``irq`` is 1 while any bit of IRQ_STATUS is 1 together with its bit of
IRQ_ENABLE, and is registered, so it follows a change one ``pclk`` cycle
later.

Revision 2 adds IRQ_STATUS.OVERRUN and IRQ_ENABLE.OVERRUN (bit 2 of each)
and reads ID as 0x4F46_4532. In revision 1 bit 2 of both registers reads 0
and ignores writes, and ID reads 0x4F46_4531. Nothing else differs between
the revisions: ports, the other registers, flow words and frame timing are
the same.

IRQ_STATUS.OVERRUN tells software that a frame ended while FRAME_DONE of an
earlier frame was still set, so that a frame end was missed. It is set at the
``pclk`` edge at which FRAME_DONE is set by a frame end, if FRAME_DONE is
already 1 before that edge and the same edge does not take a write of 1 to
IRQ_STATUS.FRAME_DONE. Writing 1 to IRQ_STATUS.OVERRUN clears it. As for the
other bits, a set and a clear at the same edge leave it set. IRQ_ENABLE.OVERRUN
is a plain read-write bit, and ``irq`` is also 1 while both OVERRUN bits are 1,
one cycle later like the other sources. Both bits are 0 after ``presetn``.

.. list-table:: Revision 2: a frame end (FE) at a ``pclk`` edge, with FRAME_DONE before the edge and a write to IRQ_STATUS at the same edge
   :header-rows: 1

   * - FRAME_DONE before
     - Write at the edge
     - FRAME_DONE after
     - OVERRUN after
   * - 0
     - none
     - 1
     - unchanged
   * - 1
     - none
     - 1
     - 1
   * - 1
     - 1 to FRAME_DONE
     - 1
     - unchanged
   * - 1
     - 1 to OVERRUN only
     - 1
     - 1
   * - 1
     - 1 to FRAME_DONE and OVERRUN
     - 1
     - 0

In the third row the write and the frame end meet, so the frame end that the
write clears is taken as seen and no overrun is flagged. In the last row the
write clears OVERRUN and is not taken as an overrun either, so OVERRUN is 0
after the edge if it was 1 before it. A read of IRQ_STATUS loads ``prdata``
at the edge of its first access cycle, from the register as it was before
that edge, so a read whose access cycle meets the edge that sets OVERRUN
returns OVERRUN 0 and the next read returns 1. ``presetn`` alone during a
frame clears both OVERRUN bits with the rest of the APB registers. The frame
end that the APB side then counts after its reset finds FRAME_DONE at 0 and
sets no OVERRUN.

FRAME_COUNT counts frames that ended, in the ``pclk`` domain. A write to it,
to ID or to STATUS is ignored without error. Any other offset reads 0, ignores
writes and answers with ``pslverr`` = 1.

APB transfers
~~~~~~~~~~~~~

Once the APB logic is out of reset, every transfer has exactly one wait
state and takes three ``pclk`` cycles: setup, then two access cycles. The engine acts at the first rising edge of
``pclk``, with its APB logic out of reset, at which ``psel`` and ``penable``
are 1 and ``pready`` is 0. At that edge it performs the write, or loads
``prdata`` for a read, and raises ``pready`` (and ``pslverr`` if the offset is
unmapped) for the next cycle. The transfer completes at the following edge,
where ``pready`` falls again. ``prdata`` holds the read value until the next
read and is 0 after reset.

Because the engine acts on the access phase alone, a transfer whose setup
cycle fell while the APB logic was still in reset completes normally. If its
access phase began before the logic left reset (up to three ``pclk`` edges after
``presetn`` rises), it gets one extra wait state for each such cycle.

Frames
------

A frame runs in these steps. The core copies the configuration at its start,
so later writes affect only later frames.

1. Fill. The engine takes the first 1,024 beats (rows 0 to 3) at up to one a
   cycle and stores them.
2. Run. For every cell, in raster order, the engine takes one beat (while
   beats remain) and matches one cell, four rows and four columns behind the
   input. Each cell takes two cycles. Four lead-in cells at the start of
   row 4 (beats 1,024 to 1,027) prime the window. The grid port buffers up
   to two beats ahead of the cells, so with the source always valid beats
   1,024 and 1,025 are each taken one cycle after the beat before, then one
   beat every two cycles, the last 130,045 cycles after the first.
3. Drain and flush. After the last beat the engine matches the last rows,
   finishes the last block row, and sends the remaining flow words.
4. Done. The frame ends when the tracker has accepted the last flow word.
   FRAME_COUNT and IRQ_STATUS.FRAME_DONE follow within 6 ``pclk`` cycles
   (150 ns), as the table in `Snapshots`_ gives.

With the source always valid and the tracker always ready, a frame takes
1,024 + 4 x 2 + 65,536 x 2 = 132,104 cycles from its first beat to its last
cell slot. The last block row, the restart and the next fill follow, and
frames start at most 200,000 cycles (2.5 ms) apart in continuous mode.

Snapshots
~~~~~~~~~

The core reads the configuration through a snapshot. While idle, and once at
the end of each frame, the core asks for one. The APB side then copies
CTRL.ENABLE, CTRL.CONTINUOUS, PENALTY.LAMBDA and both pending bits into held
registers, clears the two pending bits in the same cycle, and answers. The
held registers do not change until the next request. The core takes the
snapshot and then:

* starts a frame if ENABLE and START were set in it,
* or, at the end of a frame, starts the next frame if ENABLE and CONTINUOUS
  were set in it,
* otherwise stays idle and asks again.

A PRIOR_CLEAR in the snapshot makes the frame that starts next use zero
priors. A START taken while ENABLE is 0 is dropped. Setting CTRL.START during
a frame starts one more frame after it. Writes to CTRL and PENALTY are
accepted at any time, also while the core is in reset, and take effect at the
next snapshot. If CTRL or PENALTY is written in the cycle that the snapshot is
copied, or later while the core has not yet taken it, the snapshot holds the
value from before the write and the write takes effect at the snapshot after
it. A START or PRIOR_CLEAR written then stays pending for the next snapshot.
The copy takes every field in one cycle, so each write lands whole in one
snapshot.

The copy cycle is not visible at the ports, so a write made just after a
frame has ended may land in either snapshot. For example, take a frame that
runs with ENABLE set and CONTINUOUS clear, and a write of ENABLE, CONTINUOUS
and PRIOR_CLEAR near its end. If the write came before the copy, the next
frame starts at once with zero priors. If it came in the copy cycle or after,
the core stops and takes the PRIOR_CLEAR at its next snapshot while idle, so
the next frame that a START begins uses zero priors. In both cases CTRL then
reads ENABLE and CONTINUOUS. Software that needs one outcome writes CTRL
before the frame ends.

With the APB logic out of reset, the register side follows the core within
these bounds:

.. list-table:: Bounds of the handshake delays (APB logic out of reset)
   :header-rows: 1

   * - After
     - What follows
     - Within
   * - the last flow word of a frame is accepted
     - FRAME_COUNT and IRQ_STATUS.FRAME_DONE
     - 6 ``pclk`` cycles (150 ns)
   * - CTRL.START or PRIOR_CLEAR is set while the core is idle, or the core
       logic leaves reset with one pending
     - the snapshot takes it (the bit reads 0)
     - 500 ns
   * - a snapshot takes a START with ENABLE set
     - ``grid_ready`` is 1
     - 250 ns
   * - the last frame ends (its last word, or the core logic entering reset),
       or a snapshot drops a START
     - STATUS.BUSY is 0 (no START pending)
     - 500 ns
   * - the core logic enters or leaves reset
     - STATUS.CORE_RESET follows, and IRQ_STATUS.CORE_RESET is set on entry
     - 4 ``pclk`` cycles (100 ns)

Resets
------

Each reset input is taken through a two-flop synchronizer in its own domain,
for assertion and for release alike, and then through one more flop that
drives the reset of the domain. The logic of a domain therefore enters reset
just after the third rising edge of its clock after the reset input falls,
and leaves it just after the third rising edge after the input rises.
The clock must run while its reset is asserted.

.. list-table:: Minimum reset lengths (clock running)
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Set by
   * - ``rst_n``
     - 8 ``clk`` cycles (100 ns)
     - two synchronizer stages, then the core-reset flag must be low for more
       than two ``pclk`` cycles so that the APB side sees it
   * - ``presetn``
     - 8 ``pclk`` cycles (200 ns)
     - two synchronizer stages, then the APB logic must stay in reset until a
       request that it answered just before has been lowered (the core lowers
       it within 10 ``clk`` cycles, 125 ns, of seeing the answer)

A shorter pulse may be seen or missed. The flops that drive a port handshake,
``irq`` or a signal into the other clock domain are reset synchronously, at
the same edge at which the rest of the domain enters reset, so they never show
a short pulse at that edge. The synchronizers between the domains have no
reset and always hold the level of the other side.

Core reset alone
~~~~~~~~~~~~~~~~

A transfer at a ``clk`` edge before the core logic enters reset completes on
the port, and its data is then dropped. From just after that edge
``grid_ready`` and ``flow_valid`` are 0, and they stay 0 until a frame starts
after the reset. The frame in progress ends without a FRAME_DONE, the prior
store becomes invalid, and IRQ_STATUS.CORE_RESET is set on the APB side. The
APB registers, pending bits and FRAME_COUNT keep their values. A core reset
that the APB side sees begin while its own logic is in reset sets no
IRQ_STATUS bit, and STATUS.CORE_RESET shows it. The APB side sees the core's
reset level through a two-flop synchronizer and compares it with a register
that its own reset clears, so a core reset that enters within two ``pclk``
cycles (50 ns) before the APB logic leaves reset may set
IRQ_STATUS.CORE_RESET. The next beat
taken after the following start is cell (0, 0), so the grid-update block and
the tracker must be restarted at a frame boundary whenever ``rst_n`` is
asserted alone.

APB reset alone
~~~~~~~~~~~~~~~

While the APB logic is in reset ``pready``, ``pslverr``, ``prdata`` and
``irq`` are 0 and no transfer completes. All registers, pending bits and
FRAME_COUNT return to their reset values. A frame in progress runs to its end
with the configuration that it started with. Its end is counted in
FRAME_COUNT once the APB logic is out of reset, and the snapshot then taken
has ENABLE = 0, so the core stops.

A reset during a snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~

The request travels from the core to the APB side, and the answer back, as
four-phase levels, each through a two-flop synchronizer. The core lowers the
request exactly 8 ``clk`` cycles after it takes a snapshot, and raises busy at
the edge at which it takes the snapshot, if that snapshot starts a frame. The table says what a
reset of either side in each phase keeps and loses.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``presetn`` alone
     - ``rst_n`` alone
   * - 1. core raises the request
     - the APB side answers after its reset; the snapshot holds reset values
     - the request may or may not be seen; if seen, the pending bits are
       cleared and a frame end may be counted
   * - 2. APB side copies and answers
     - the answer may fall early; the core still takes the held snapshot, and
       a frame end counted in this phase is cleared with FRAME_COUNT
     - the core loses the snapshot; its START is lost
   * - 3. core takes the snapshot and lowers the request
     - no loss
     - no loss (the frame that started is cut short)
   * - 4. APB side lowers the answer
     - no loss
     - no loss

After a core reset software must read IRQ_STATUS.CORE_RESET and write
CTRL.START again if it wants a frame.

Test mode
---------

With ``test_mode`` at 1 the reset synchronizers are bypassed and ``rst_n`` and
``presetn`` drive the resets directly. ``scan_en`` enables shifting through
eight chains: chains 0 to 6 hold ``clk`` flops and chain 7 holds ``pclk``
flops. Each chain runs from ``scan_in[n]`` to ``scan_out[n]``. Shift runs at
up to 25 MHz on both clocks. The chain order is given by the netlist.
