Occupancy-flow engine: verification
===================================

The engine is checked at its ports against a bit-exact reference model
(``model/ofe_model.sv``), which follows *Occupancy-flow engine: interface*,
section *Matching*, step by step. The model has its own quick check
(``tests/model_check.sv``) with hand-worked cases: the rounding examples, the
tie rules, the cap at 255, the W = 0 rule, an empty frame with lambda 0 and
15, priors, PRIOR_CLEAR, saturation, and an object that moves from x = 10 to
x = 11 and gives dx = +1.

The testbench (``tb/tb_ofe.sv``) was written from the specification alone. It
drives the grid stream, the tracker and APB from the ports and compares every
flow word with the model.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - two back-to-back frames in continuous mode, source always valid and
       tracker always ready; prints ``FIGURE frame_cycles``
   * - ``+test=stalls`` (two seeds)
     - short and long stalls on both streams, up to 20,000 cycles; a START
       written during a frame starts one more frame; continuous mode stopped
       by clearing ENABLE
   * - ``+test=apb``
     - reset values and access types of every register, W1S and W1C bits,
       unmapped offsets, irq one ``pclk`` after a write, START and
       PRIOR_CLEAR written while ``rst_n`` is low, PENALTY written back to back
       around a START and around a frame end
   * - ``+test=edges``
     - empty regions with lambda 0 and 15, content on all four frame edges,
       PRIOR_CLEAR between frames, STATUS.BUSY polled back to back from the
       START write to the frame end
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic at five points within the cycle; ``rst_n``
       after 30,000 beats, restart at a frame boundary and a checked frame
       with zero priors
   * - ``+test=reset_apb``
     - ``presetn`` alone at eleven points within the cycle during a frame; a
       read and a write started in each of the first four cycles after
       ``presetn`` rises
   * - ``+test=reset_min``
     - both resets at their minimum length from a random start, each alone and
       together in mid-traffic, and PENALTY and CTRL written while ``rst_n`` is
       held, with the following frame checked at lambda 5
   * - ``+test=reset_sweep`` (two settings)
     - ``rst_n`` and ``presetn`` swept over the cycles around a START, the
       second time with ``pclk`` slightly off 25 ns so that the phase drifts
   * - ``+test=frame_end`` (two seeds)
     - resets while the last word waits and in the cycles after a frame end

In every run the bench also checks that no word is lost, repeated or
withdrawn, that exactly 65,536 beats are taken a frame, that the port outputs
change only at rising edges of their own clock and are 0 from the edge at
which their domain enters reset, that every APB transfer has exactly one wait
state, and that ``flow_data`` holds while ``flow_valid`` is 0. The whole set
took 70 to 78 s in the sign-off bench check, build included.

What the bench does not check
-----------------------------

* PENALTY cannot be written twice within 50 ns, because a transfer with one
  wait state takes 75 ns. The two writes are 75 ns apart.
* A set and a clear of IRQ_STATUS in the same cycle, and a write in exactly
  the cycle that the snapshot is copied, are reached only by chance.
* The delays from a frame end to FRAME_COUNT, FRAME_DONE and BUSY falling
  are held only to loose bounds.
* FRAME_COUNT wrapping at 2^32, reset pulses shorter than the minimum, and
  throughput under stalls.
* Test mode and scan, which the project's own scan shift simulation covers.
* LANES other than the package value, since the bench does not override
  parameters.
* Immediate assertions in the RTL that check unit interfaces can fire in
  the first two clock edges of a run from a random start state, before the
  synchronized reset is known. The random-start run uses the simulator's
  default seed, on which they do not fire.

Coverage and mutants
--------------------

The sign-off coverage check gave 99.9% of lines and 98.5% of branches over
all runs. Of the sign-off mutants, the bars passed. Two control mutants
survive:

* ``u_apb.take`` stuck at 1 for the held CONTINUOUS bit. The held bit then
  follows CTRL on every cycle, which shows only for a write in the few
  cycles between the copy and the core's sampling. The bench cannot place a
  write there from the ports, because the copy cycle is not visible.
* ``u_apb.irq`` without its asynchronous reset. The flop also has the
  synchronous early reset, which clears it at the same edge, so the
  mutant changes no port.

Own checks
----------

Each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Bad input and result
   * - scan shift through all eight chains of a stitched netlist
     - ``make scan-shift``
     - ``tests/cases/scan_swap.txt`` swaps two scan connections; chains 2 and
       5 fail
   * - no control output unknown after reset, four-state
     - ``make four-state``
     - ``tests/cases/output_no_reset.patch`` removes the reset of
       ``flow_data``; every seed fails
   * - floorplan and scan targets of the placed design
     - ``make flow-check``
     - ``tests/cases/floorplan_faults.def``; 11 misses
   * - clock trunk layers, width and spacing on the routed design
     - ``scripts/check_trunks.py``
     - ``tests/cases/trunk_faults.def``; 3 of 4 trunk nets fail
