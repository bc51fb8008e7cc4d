Design review of the plan
=========================

The plan of the defect screening engine was reviewed before any design work
by readers who had no part in it and worked from the requirements and the
plan alone. They ran concrete cases through it, recomputed its budgets, and
reported only faults that they could show with a failing case. Each fault
below was fixed in *Specification of the defect screening engine* or
*Interface of the defect screening engine* before the RTL was written.

Bench runs are named by their plusargs. Flow runs are recorded in ``runs/``.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A scan held a plane's macro port for about 260 cycles (512 with two
       lanes), and with 32-beat pages 8 or 9 updates of one plane ended
       meanwhile, so a two-entry update queue lost 6 or 7 of them.
     - High
     - Pages are at least 128 beats (``SECTOR_BEATS`` 4 to 16). Updates
       behind the scan pointer that the plane's next scan reports are
       written at once. Updates ahead of it wait in one shared queue of 8
       entries, which holds the worst case of 3 (5 with two lanes).
       Overflows are counted.
     - ``test=update_queue``: back-to-back shortest pages to one plane across a step
       end. ``UPDATE_OVERFLOWS`` stays zero.
   * - R2
     - A gross defect failing every layer of every plane gave 1,024 layer
       records and 512 run ends per step, and lanes that stalled on full
       queues stretched a step past 1,500 cycles.
     - High
     - The scan never waits for the link. Consecutive failing layers merge
       into one record, a full lane queue counts what it drops, and a
       summary per plane reports the counts.
     - ``test=gross_defect``: every layer failing with ``rec_ready`` toggling.
       ``scan_cycles`` unchanged, summaries match the model.
   * - R3
     - With ``rec_ready`` registered at the pin, ready high in one cycle and
       low in the next popped a record that was never taken, and the
       opposite order sent a record twice.
     - High
     - Only ``rec_valid`` and ``rec_data`` are registered. The raw
       ``rec_ready`` drives the output register's load enable, with 550 ps
       after its input delay.
     - ``test=ready_random``: ``rec_ready`` random in every cycle. Every record
       arrives once and in order.
   * - R4
     - A plane flagged at steps 4 to 12 took nine spares, and two requests
       on different planes that shared the lowest free index both wrote
       row 0, so one mapping was lost.
     - High
     - Flagged planes are ORed over the steps of a block, and one request is
       queued at its last step. A row holds a 16-bit field per plane,
       written through the macro's write mask.
     - ``test=remap``: remap table read back over AXI against the model.
   * - R5
     - With the step end in cycle 6 after the last beat, the scan read
       layer 0 before the last page's update was written, so the page
       missed its own scan.
     - High
     - Updates carry their step. A plane's scan starts only when no update
       of the ending step for that plane is left.
     - ``test=step_end``: the step end in each of the 12 cycles after the last
       beat.
   * - R6
     - The layer state bits, run counters and free bitmaps sat behind clock
       gates that stayed closed in reset, so their reset never acted and an
       unknown free bitmap made ``rec_valid`` unknown.
     - High
     - The synchronized reset is ORed into every clock gate's enable. The
       minimum reset length covers the synchronizer, the gate latch and the
       distribution register.
     - ``test=reset_start``: random start state at the minimum reset
       length. ``make reset-xcheck``: the four-state reset simulation
       (Icarus). ``make reset-random``: 16 random start states, after which
       every layer state and remap word reads zero and every ``SPARE_FREE``
       word all ones (run ``reset-random-3``).
   * - R7
     - A window read accepted in the first cycle of a core reset was never
       answered, which hangs AXI4-Lite, and after an AXI reset a late core
       answer was returned for a newer read.
     - High
     - While the core is in reset, the AXI side answers core-served
       addresses with SLVERR. The AXI reset withdraws an outstanding access
       (see S6).
     - ``test=reset_each``: each reset alone in mid-traffic, accesses in the first
       cycle of a reset and after it, a reset in each cycle of a window
       read.
   * - R8
     - Six registers from the ``fail_`` pins to the page count port put
       ``page_count_valid`` in cycle 6, not 5, leaving one spare stage for
       the padded tree.
     - Medium
     - Cycle 6 is specified, and the counter tree is held to two stages.
     - ``page_count_latency`` in every bench run (6 in each). Run
       ``place-1``: the tree stages are off the worst paths at SS.
   * - R9
     - At 0.126 um2 a cell, planes 1 and 2 need about 2,270 um2 in their
       shared channel, but a 15 um channel gave 1,430 um2 of rows after
       halos, 159% full.
     - High
     - Channels are sized from their own cells, padding and hold buffers at
       60%: 19 um for one plane, 37 um shared, 18 um ingest, 25 um east
       column.
     - Run ``place-1``: channels sized from the synthesized cells, densities
       of 19 to 57% and no global-route overflow.
   * - R10
     - The macros' 50 ps hold (55 ps derated) against a flop
       clock-to-output of 28 to 36 ps at FF leaves about 1,000 macro inputs
       30 ps short, which needs 2,000 to 3,000 hold buffers that were not
       planned.
     - Medium
     - About 2,500 hold buffers are counted in the cells and channel widths.
       An early macro tap of up to 40 ps is the alternative, chosen from
       placed figures within the 80 ps skew limit.
     - Runs ``cts-2``, ``release-1.1``, ``release-1.2`` and ``release-1.3``:
       hold at FF after the tree and after routing (+5.019 ps at FF in
       ``release-1.3``), with 12,992 hold buffers, most of them on scan links (see the specification, Hold
       buffers).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - The scan cleared each layer's valid bit, so a log read after a scan
       returned zeros in place of the data just classified.
     - Medium
     - Each layer has a ``valid`` and a ``fresh`` bit. The scan clears only
       ``fresh``, and a read returns the scanned data until the next update
       to that layer.
     - ``test=workload``: log windows read back after a scan.
   * - S2
     - Twenty pillar runs of one string that ended on one layer produced
       twenty records at once and overflowed a lane queue that held one
       record per entry.
     - High
     - An entry of the lane's record queue holds all records of one layer,
       and a pillar record carries a 32-bit sector mask per string, so the
       twenty runs make one Pillar end record.
     - ``test=irregular``: twenty pillar runs ending together on layer 255.
   * - S3
     - A request naming only some planes of a multi-plane group took a
       free index of those planes alone, so the partners could later get a
       different spare index for the same block.
     - High
     - Every request that shares a plane with ``REMAP_PARTNERS`` is widened
       to all partner planes before the AND.
     - ``test=remap``: partners kept at one common index.
   * - S4
     - Settings sampled at the step end took a threshold written for the
       next step, so a step was classified with the next step's settings.
     - Medium
     - The core keeps a step copy, loaded with the first beat after a step
       end, and a scan copy, loaded from it at the step end.
     - ``test=workload`` and ``test=registers``: a threshold written during a step applies from the
       next step.
   * - S5
     - With a full record queue, the summary that reports the drops was
       itself dropped, and the sequencer waited for it forever.
     - High
     - The summary has a slot outside the record queue. A step end that
       arrives before all four summaries have entered the link is ignored
       and counted in ``STEP_OVERRUNS``.
     - ``test=gross_defect``: summaries after drops. ``test=irregular``: a
       step end during a scan.
   * - S6
     - Two AXI resets during one window read flipped the tag bit back, so
       the old core answer matched a new read and returned wrong data.
     - High
     - A four-phase access channel replaces the tag. The AXI reset
       withdraws the request, and the AXI side accepts no access until the
       core reports that nothing of the old one is left.
     - ``test=reset_each``: two AXI resets while a window read waits behind a
       scan.

Checked without a fault
-----------------------

The 281 ``fail_`` pins fit the west edge with room to spare. The solver loop
is estimated at 450 to 500 ps at SS, and the 1 ns paths between the two
clocks were found sound. Clock insertion is estimated at 310 to 340 ps at
SS, which is close to the 350 ps limit but not shown to fail. An M7 power
strap between two reserved tracks must be of minimum width.

Later work that changes the architecture is reviewed in the same way and
added to these tables.
