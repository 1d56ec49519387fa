Occupancy-flow engine: units and their interfaces
=================================================

This is the contract between the RTL units. The behaviour at the ports is in
the interface document and the sizes and budgets in the plan. Every unit is in
the ``clk`` domain unless stated. Parameters come from ``ofe_pkg``
(``LANES`` = 41, ``CYCLES_PER_CELL`` = C = 2). The RTL also elaborates for LANES
from 18 to 40 (C from 5 down to 3), as trial synthesis needs.

Slots
-----

The engine works in cell slots. Slot n (0 to 65,539) lasts C consecutive
cycles, numbered by its phase g = 0 to C-1. In slot n the engine:

* takes grid beat n + 1,024 at phase 0, if n + 1,024 < 65,536,
* loads window column n, that is column xn = n mod 256 of the previous-frame
  rows yn - 4 to yn + 4 with yn = n div 256 (rows outside the frame load as
  zero; row yn + 4 comes from the beat just taken),
* matches cell m = n - 4 (x = m mod 256, y = m div 256), if n >= 4.

Slots 0 to 3 are the lead-in, which only prime the window. Before slot 0 the
fill takes beats 0 to 1,023 at up to one a cycle. Slots may have gaps between
them (when a beat is missing or the flow FIFO is short of room), but the C
cycles of one slot are always consecutive and a slot, once started, runs to
the end, so no memory pipeline ever stalls. Downstream units follow the slot
signals through fixed delays.

Because window column n is loaded in slot n while cell n - 4 is matched, the
window positions for columns beyond 255 at the end of a row already hold the
first columns of the next row. The lanes mask them with ``win_col_valid``.

Slot signals (``ofe_frame_ctrl`` to all)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``frame_start``
     - 1
     - one-cycle pulse before the first fill beat; clears every unit's frame
       counters
   * - ``frame_lambda``
     - 4
     - penalty weight of this frame, held for the frame
   * - ``frame_prior_valid``
     - 1
     - priors of this frame are read from the store (else zero), held
   * - ``beat_take``
     - 1
     - ``ofe_input`` pops its beat at this edge (only when ``beat_valid``)
   * - ``fill_write``
     - 1
     - this cycle's beat is a fill beat (0 to 1,023), taken at this edge
   * - ``slot_start``
     - 1
     - phase 0 of a slot
   * - ``slot_active``
     - 1
     - a slot is running in this cycle
   * - ``slot_phase``
     - 3
     - g, valid while ``slot_active``
   * - ``slot_n``
     - 17
     - n, held for the C cycles of the slot
   * - ``slot_beat``
     - 1
     - this slot takes a beat at phase 0 (``beat_take`` is then 1 with
       ``slot_start``)

``ofe_frame_ctrl`` starts slot n only when, in that cycle, ``beat_valid`` is 1
(or the slot takes no beat) and ``slot_credit_ok`` from ``ofe_output`` is 1
for the ``slot_words`` of that slot.

``ofe_input``
-------------

Two-entry skid buffer behind the grid port. ``grid_ready`` is registered and
is 1 only while a frame is in fill or run, fewer than 65,536 beats of the
frame have been accepted, and the buffer has room. Outputs ``beat_valid``,
``beat_data[31:0]``; the head is popped at an edge with ``beat_take``.

Match bus (``ofe_window`` to ``ofe_lane``)
------------------------------------------

``ofe_history`` and ``ofe_window`` turn the slot signals and beats into a
stream of cells to match, at a fixed delay after the slot. For each slot with
n >= 4 the bus carries, for the C consecutive cycles of that cell:

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``match_active``
     - 1
     - a cell is being matched in this cycle
   * - ``match_phase``
     - 3
     - g, 0 to C-1
   * - ``match_x``, ``match_y``
     - 8, 8
     - the cell (x, y)
   * - ``win_data``
     - 81 x 16
     - position p = 9 wr + wc holds the previous-frame cell
       (x - 4 + wc, y - 4 + wr) as {occ, free}; rows outside the frame are 0
   * - ``win_col_valid``
     - 9
     - bit wc is 1 when column x - 4 + wc lies inside the frame
   * - ``cur_data``
     - 16
     - {occ_cur, free_cur} of cell (x, y)

Displacement k = 9 (dy + 4) + (dx + 4) compares cell (x, y) with the previous
cell (x - dx, y - dy), which is window position 80 - k. In phase g, lane l
handles k = g LANES + l when k < 81. ``win_data``, ``win_col_valid`` and
``cur_data`` are stable for the C cycles of the cell.

``ofe_history`` owns four SRAMs (``u_sram_0`` to ``u_sram_3``). It keeps nine
previous-frame rows and five current-frame rows, two cells a word, as circular
row buffers. ``ofe_window`` holds the 9 x 9 window in flops (behind a clock
gate that opens once a slot) and shifts in one column a slot.

Lanes, cost rows and argmin
---------------------------

``ofe_lane`` (LANES instances) selects, differences and accumulates, in three
pipeline stages. Each lane keeps C accumulators, one a phase, that sum the four
cells of a block's cell row. On the first cell row of a block row (y mod 4 = 0)
the first cell of each block also adds ``lambda (|dx - pdx| + |dy - pdy|)``.

``ofe_cost`` takes the 81 row sums (12 bits each) into its hand-off register
after the fourth cell of a block, and then updates that block's cost lines
while the lanes work on the next block. The four cost SRAMs (``u_sram_0`` to
``u_sram_3``) share one address and form a 128-bit line; line 8b + m holds
costs 10m to 10m+9 of block column b (cost j in bits 12j+11:12j of the line).
Cost 80 sits in a 64 x 12 register file. On cell row 0 of a block row a line is
written without a read, on rows 1 and 2 it is read, added with saturation at
4,095 and written back, and on row 3 the sums go to ``ofe_argmin``. A line
read is issued on port 1 in cycle t, registered in the wrapper at t + 2, and
the add and write happen in cycle t + 2. The same address is never read and
written in one cycle.

``ofe_argmin`` takes up to eleven costs a cycle (ten, plus cost 80 with the
first line) and keeps the lowest and second-lowest, with the tie rule of the
interface. Its result goes to the smoother:

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``result_valid``
     - 1
     - one-cycle pulse, one per block, in block raster order
   * - ``result_row``, ``result_col``
     - 6, 6
     - block (r, c)
   * - ``result_dx``, ``result_dy``
     - 4, 4
     - motion, two's complement
   * - ``result_conf``
     - 8
     - confidence

Prior store (``ofe_prior``)
---------------------------

Two SRAMs (``u_sram_0``, ``u_sram_1``) of 512 words, four blocks a word, a
byte each ({dx, dy}), written with the byte mask. Block b = 64 r + c is in word
b div 4 (words 0 to 511 in ``u_sram_0``), byte b mod 4.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``prior_rd_en``, ``prior_rd_block[11:0]``
     - in
     - read request from the lanes' side
   * - ``prior_rd_dx[3:0]``, ``prior_rd_dy[3:0]``
     - out
     - exactly two cycles after the request; (0, 0) while the frame's
       priors are invalid
   * - ``prior_wr_en``, ``prior_wr_block[11:0]``, ``prior_wr_dx``, ``prior_wr_dy``
     - in
     - write of a smoothed vector from the smoother

The prior of block (r, c) is read once per block, at the first cell of the
block before it in raster order (block (0, 0): three cycles after
``frame_start``), so that it is registered before the block's first cell. For
block (r, 0) that is cell (252, 4r - 1), because the first cell of a row can
follow the last cell of the row before with no gap. It is rewritten by the smoother about a
block row later. ``ofe_prior`` keeps the valid flag: cleared by reset and by a
frame that starts with ``frame_prior_valid`` = 0, set when all 4,096 blocks of
a frame have been written. ``ofe_frame_ctrl`` drives ``frame_prior_valid`` to 0
for the first frame that starts after any snapshot that carried PRIOR_CLEAR,
also one that started no frame.

Smoother and output
-------------------

``ofe_smoother`` keeps two block rows and three entries of (dx, dy,
confidence) in flops, 131 entries, because when the result of (5, 10) arrives
row 3 columns 9 to 63, all of row 4 and row 5 columns 0 to 10 are still
needed. For rows 0 to 62 it emits block (r, c) as soon as the result of block
(r+1, min(c+1, 63)) has arrived. Row 63 is emitted only after the last result
of the frame, in block order, because emitting it with row 62 would break
block raster order (the result of block (63, 1) would send (62, 0) and then
(63, 0)). Each emission writes the prior store and pushes one word into the
flow FIFO.

``ofe_output`` holds the flow FIFO (8 words, the output register included) and
drives ``flow_valid`` and ``flow_data`` from flops. For the credit rule it
takes ``slot_words`` (0 to 4), the words that the next slot's result would
cause if every block were emitted as soon as its neighbours are known,
computed by ``ofe_frame_ctrl`` from that slot's cell:

.. code-block:: text

   slot of cell (x, y) completes block (R, C) if x mod 4 = 3 and y mod 4 = 3
   rows r' in {R-1} (if R >= 1), plus {63} if R = 63
   cols c' in {C-1} (if C >= 1), plus {63} if C = 63
   slot_words = |rows| x |cols|, and 0 for every other slot

``slot_credit_ok`` is 1 when the free FIFO entries cover the words owed by
started slots plus ``slot_words``. Because row 63 waits for the last result,
the smoother hands back one word of credit with ``defer_word`` for each result
(63, C) with C >= 1 and once after (63, 63), 64 in all, so the owed count
never blocks the last slots. It then claims one word with ``flush_claim`` for
each row 63 word before that word enters its pipeline, when
``flush_credit_ok`` says that a free entry is not owed. Words inside the
smoother's divide are therefore always covered by free entries.
``frame_words_done`` pulses when the 4,096th word of the frame has been
accepted at the port.

Control and crossings
---------------------

``ofe_frame_ctrl`` runs IDLE, FILL, RUN, DRAIN, FLUSH and DONE and the core
side of the snapshot handshake. ``ofe_apb`` holds the registers and the APB
side of the handshake. ``ofe_cdc`` holds the level synchronizers between the
two (request, answer, busy, core in reset). These synchronizers have no
reset. The core lowers the request exactly eight ``clk`` cycles after it takes
the snapshot, and raises busy at the edge at which it takes the snapshot, if
that snapshot starts a frame.

Reset style
-----------

``ofe_reset_sync`` gives two outputs: ``rst_n_early`` (the second
synchronizer stage) for the synchronous reset term of the flops that drive a port
handshake (``grid_ready``, ``flow_valid``, ``pready``), ``irq``, ``prdata``,
``pslverr`` and the signals into the other domain (request, answer, busy,
done flag, core active), and ``rst_n_out`` (one flop after it) for the
asynchronous reset pins of the domain. The flops with a synchronous reset then
clear at the same edge after which the rest of the domain enters reset, and
never show a runt pulse. The first synchronizer stage feeds nothing but the
second, because it may be metastable.
