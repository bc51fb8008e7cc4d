Specification of the defect screening engine
============================================

The engine ``defect_screen`` screens one eight-channel site group of the NAND
tester for word-line and pillar defects. The compare unit sends it the fail
bitmap of every page as a stream of 256-bit beats, one in every cycle. The
engine counts the fail bits of every beat, sector and page, returns each
page's count to the test sequencer within seven cycles, and logs the counts
per word-line layer and string in four planes. After every program or erase
sweep step it scans the logs for layer and pillar defects and sends defect
records to the sequencer. At the last step of a block it maps the block onto
a spare block that is common to its multi-plane partners.

The engine is one flat hard block on ASAP7 at 1.0 GHz, with nine SRAM
macros and 74,557 placed cells, 12,992 of them hold buffers (61,842
synthesized, run ``release-1.3``). Its ports and registers are specified in
*Interface of the defect screening engine*, which states every rule that a
testbench checks. This page explains how the block is built to meet them and
derives its sizes and margins. Placement in the chip is covered in
*Integration notes for the defect screening engine*.

Units
-----

Data enters on the west edge and leaves on the east edge, and the units
follow it in that order. The fail stream never stalls, so every unit that
sees it takes one beat in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 26 48 14

   * - Unit
     - Modules
     - Function
     - Planned cells
   * - Ingest
     - ``fail_ingest``, ``popcount_tree``
     - Input register at the west pins, 256-input counter tree, sector and
       page sums, sector flags, page count pipeline to the east pins
     - 6,000
   * - Log
     - ``log_slice`` (one per plane), ``update_queue``
     - Read-modify-write of each plane's counts and flags, layer state,
       readout of the macros
     - 8,000
   * - Step control
     - ``sweep_control``
     - Step ends, copies of the classifier settings, scan starts, block
       requests to the solver
     - not estimated separately
   * - Classifier
     - ``classifier_lane`` (``LANES`` of them)
     - Scan of one layer per cycle, classification, pillar run counters,
       record queue, step summary
     - 7,000 each
   * - Solver
     - ``spare_solver``, ``regfile_128x64``
     - Request queue, free-spare bitmaps, allocation of one spare per cycle,
       remap table
     - 3,000
   * - Record link
     - ``record_link``
     - Round-robin over the lanes and the solver, 16-entry queue, output
       register at the east pins
     - 2,500
   * - Registers
     - ``axi_registers``, ``core_access``
     - AXI4-Lite slave and configuration (AXI domain), window access and
       status counters (core domain)
     - 2,500
   * - Wrappers
     - ``sram_256x64``, ``sram_256x128``, ``clock_gate``, ``reset_sync``
     - Macros, clock gates with test enable, reset synchronizers
     - a few dozen

With ``LANES`` = 4 the plan comes to about 50,000 cells, and hold repair at
the macro inputs was expected to add about 2,500 buffers. The block is built
with ``LANES`` = 2, two classifier lanes that each scan two planes in turn
(see Sizing). Its final layout has 75,345 cells, 13,479 of them hold buffers
(run ``route-4``, see Hold buffers). Runs ``route-5`` and ``release-1.0``
rebuilt the same routed database from clean clones, and every figure came
out equal, so the figures of ``route-4`` in this specification are also
those of release 1.0.
Release 1.1 (run ``release-1.1``) moves tree cells clear of the trunk
landings and has 75,260 cells, 13,403 of them hold buffers. Release 1.2
(run ``release-1.2``), with the mended RTL and the branch buffers moved to
their leaves, has 74,382 cells, 12,432 of them hold buffers, and release 1.3
(run ``release-1.3``), with the step order mended again, has 74,557 cells,
12,992 of them hold buffers. The breakdown
of hold buffers below is that of ``route-4``.

Ingest and the page count
-------------------------

The input register stands next to the ``fail_`` pins and takes every beat
with its tag. The counter tree reduces the 256 fail bits of a beat to a 9-bit
count in two registered stages. The first stage is built from 4:2
compressors and 7:3 counters, as described for partial products in *Design
and Application of High Speed Dual-Field Multiplier* (section 3.5) and *High
Quality Multiplier Design Based on Improved Circuits* (section 3.2). The
second stage finishes the reduction and adds the last two rows in a 9-bit
adder. The page accumulate stage adds the beat count to the sector and page
sums and sets a sector's flag when the sector closes. It counts beats within
the sector and sectors within the page, so no divider is needed.

Count the cycle in which a page's last beat is on the ``fail_`` pins as
cycle 0. The page count then moves through six registers:

===== ==================== ===================================================
Cycle Register             Holds
===== ==================== ===================================================
1     Input register       The last beat and the page's tag
2     Tree stage 1         Compressor outputs of the beat
3     Tree stage 2         The 9-bit count of the beat
4     Page accumulate      The page count and the last sector's flag
5     Transit register     The page count, on its way to the east edge
6     Output register      ``page_count_*`` at the east pins
===== ==================== ===================================================

``page_count_valid`` is therefore high at the port in cycle 6, against a
bound of cycle 7, and one cycle is spare. A third tree stage would take that
cycle, so the tree is held to two stages and each stage must fit the 870 ps
of a core stage (see Timing budget). The transit register carries the count
across the core, so the output register at the east pins is fed by wire and
buffers alone. As placed in run ``route-4``, only the ``page_count_valid``
bit of the output register lies in the east column. The other bits lie about
30 to 75 um west of the east die edge, in the plane 3 channel and above the
second macro pair, and reach their pins through buffers within their budget.

The same pipeline issues the page's log update at the latest in cycle 6: the
tag, the count saturated to 16 bits, and the 32 sector flags.

The log and the update queue
----------------------------

Each plane has a ``log_slice`` with two single-port macros, addressed by
layer:

* the count macro (256x64), with a 16-bit count for each of the four strings,
* the flag macro (256x128), with the 32 sector flags of each string.

Beside them the slice keeps a ``valid`` and a ``fresh`` bit for every layer in
clock-gated flops. ``valid`` records that the word has been written since the
core reset, and ``fresh`` that it holds data of a step that has not been
scanned yet. Keeping the two apart lets the scan consume a word while
software can still read it back.

Every finished page becomes one 68-bit update {step, plane, layer, string,
count, flags} in the shared ``update_queue``, which holds 8 updates and is
served in order. The slice of the head's plane takes it. A fresh word takes a
read-modify-write of about four cycles (saturating add of the count, OR of
the flags), and a word that is not fresh is written without a read. A slice
works on one update at a time, so two updates to one word never overlap. The
macro port of a plane is shared in the order given in *Interface of the
defect screening engine* (section Sweep step scan), with window reads last.

Update queue sizing
~~~~~~~~~~~~~~~~~~~

A page is 32 sectors of at least 4 beats, so it lasts at least 128 cycles.
The single stream therefore ends at most one page every 128 cycles, for all
planes together. Outside a scan the queue drains an update in about four
cycles and never fills. It fills only while its head waits for a scan,
because an update of the next step to a layer at or ahead of the scan
pointer waits until the pointer has passed, and the updates behind it wait
too.

A plane's scan starts 8 cycles after the step end and reads 256 layers, so
it holds the plane's port for about 8 + 256 = 264 cycles. With two lanes the
second plane of a lane is scanned after the first, and the window grows to
8 + 2 x 256 = 520 cycles. At most floor(*W* / 128) + 1 pages can end in a
window of *W* cycles:

===== =============== =================
Lanes Window (cycles) Updates that wait
===== =============== =================
4     264             3
2     520             5
===== =============== =================

The count is pessimistic, since the first page of the next step cannot end
earlier than 128 cycles after the step's last beat. The queue has 8 entries,
which leaves 3 spare with two lanes and also covers the pauses that updates
written during the scan add to the window. The sizing holds as long as the
sequencer ends a step before the first page of the next step ends. A page
that still finds the queue full is lost and counted in ``UPDATE_OVERFLOWS``.

Sweep step scan and classification
----------------------------------

``sweep_control`` registers the ``sweep_`` pins and accepts a step end when
the previous step's scans and summaries are done. It holds two copies of the
classifier settings. The step copy is loaded from the AXI registers with the
first ``fail_first`` beat after each accepted step end, and the scan copy is
loaded from the step copy when the step ends. Every step is therefore
classified with the values that were in force when its first page began, and
a step that saw no beat takes the values at its end.

A plane's scan starts 8 cycles after the step end, once no update of the
closing step for that plane is left in the queue ahead of an update of
another step, or being written. The queue's head is taken in step order.
``update_queue`` keeps the engine's open step and the closing step, and a
slice owes a scan from the step end until its scan begins, during which it
takes only updates of the closing step (*Interface of the defect screening
engine*, section The log). During its scan a slice takes an update behind
the pointer only if its next scan must report it, that is an update of the
open or closing step, or any update while no step is open. A scan that waited for closing updates behind
an update of another step could wait for itself, since that update waits
for a scan of its own plane, which with two lanes can come after this one. The lane
asks for one layer per cycle from layer 0 to 255. The slice grants the read
unless an update behind the pointer takes the port, clears the layer's
``fresh`` bit on the grant, and returns the counts and flags three cycles
later (macro read and output register). A layer that is not fresh returns
zeros. With ``LANES`` = 2, as built, lane 0 scans plane 0 and then plane 1,
and lane 1 scans plane 2 and then plane 3. With ``LANES`` = 4 every lane
would scan its own plane and the four scans would run side by side.

The scan time of a plane is the 8 cycles of wait, 256 reads, 3 cycles of read
latency, the lane's classification stages and the summary, plus the pauses
for updates behind the pointer. With two lanes the scans of a step end 533
cycles after the step end, in the testbench's workload at RTL and on the
final netlist alike (run ``route-4``). Four lanes took 273 cycles (run
``bench-1``). The scan time does not depend on ``rec_ready``.

For each layer the lane compares every string's count with the layer
threshold, counts the failing strings for the cross-string test, and advances
128 pillar run counters (4 strings x 32 sectors) from the sector flags. The
counters are 8 bits wide, saturate at 255 and are clock gated outside the
lane's scans. The lane keeps one open run per string and one cross-string
run, and reports a run once, when it ends, so a run of failing layers becomes
one record. The rules and the record formats are in *Interface of the defect
screening engine* (sections Classification and Record formats).

All records found at one layer form one entry of the lane's 4-entry record
queue. An entry holds up to 13 records: a Layer or Adjacent record for each
string, one Cross record, and a Pillar end and a Pillar start record for each
string, every pillar record with a 32-bit sector mask. The scan never waits
for the record link. An entry that finds the queue full is dropped and its
records are counted. At the end of each plane's scan the step summary is
written into a slot of its own outside the queue, so it is never dropped, and
it is sent after the plane's last record.

A plane is flagged for remap when it produces a record of a kind selected by
``REMAP_KINDS``, whether the record is sent or dropped. The flags are ORed
over the steps of a block. After the scans of the step marked by
``sweep_last``, ``sweep_control`` queues one request {block, flagged planes}
for the solver.

Spare solver
------------

The solver keeps a 128-bit free bitmap per plane in clock-gated flops and a
4-entry request queue, fed by the scans and by ``REMAP_REQUEST``. It serves
one request per cycle in a single stage:

1. Widen the plane mask to all ``REMAP_PARTNERS`` planes if it shares one
   with them.
2. AND the free bitmaps of the masked planes.
3. Find the lowest common free index (128-bit find-first).
4. Clear that bit in the masked planes and write the remap table row of that
   index through the write mask.

The loop from the bitmaps through the find-first and back is estimated at
450 to 500 ps at SS, well inside a core stage. Each request sees the bitmaps
that the previous one updated, so two requests never share an index in one
plane. The remap table is the two-port 128x64 register file, with a 16-bit
block field per plane in each row. The solver writes it and AXI reads it. The
solver stops while its Remap or No-spare record cannot enter the link.

Record link
-----------

``record_link`` takes records round-robin from the lanes and the solver
(``LANES`` + 1 = 3 sources) into a 16-entry queue. Only ``rec_valid`` and
``rec_data`` are registered at the east pins. The raw ``rec_ready`` input
drives the load enable of that output register, which loads when
``rec_valid`` is low or ``rec_ready`` is high. A registered ready would lose
or repeat a record whenever it changed in two consecutive cycles. The path
has 550 ps after the 450 ps input delay to reach 65 flops, so it is kept to a
buffer tree and one mux level.

Registers and clock domains
---------------------------

============ ========= ========================================================
Clock        Frequency Logic
============ ========= ========================================================
``clk``      1.0 GHz   Everything but the AXI slave
``axi_aclk`` 500 MHz   ``axi_registers``: the AXI4-Lite slave and the
                       configuration registers
============ ========= ========================================================

The two clocks come from one source and ``axi_aclk`` rises with every second
``clk`` edge. Paths between them are timed as ordinary synchronous paths of
1 ns, and no synchronizer stands between the domains. The AXI side reads the
status counters, the free bitmaps and the core's reset state straight from
core flops. The core uses the configuration through its own copies.
``SECTOR_BEATS`` and ``SECTOR_THRESHOLD`` are sampled with each page's first
beat, and the classifier settings through the step and scan copies above.

Window reads and ``REMAP_REQUEST`` go to ``core_access`` over a four-phase
channel. The AXI side raises ``acc_req`` only while ``acc_ack`` and
``acc_busy`` are low, and holds it until ``acc_ack`` rises. The core returns
the data with ``acc_ack`` and drops it after ``acc_req`` falls. An AXI reset
withdraws ``acc_req``. The core then abandons the access and keeps
``acc_busy`` high while any part of it is still in flight, and the AXI side
accepts no new access until ``acc_busy`` is low. An answer from before an
AXI reset can therefore never complete a newer access, however many AXI
resets occur during one access.

Resets
------

Each reset is asynchronous at its pin and passes a two-flop synchronizer and
a distribution register in its own domain, so it takes effect on the third
clock edge after the pin changes. Every flop uses a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The synchronized reset is
ORed into the enable of every clock gate, so the gated layer bits, run
counters and free bitmaps see their reset too.

The minimum length of each reset is the sum of what it must clear. For
``rst_n`` the reset needs three ``clk`` cycles to pass the synchronizer and
the distribution register, and one more for the clock gate latches to open so
that every gated flop sees a reset edge. The AXI side reads the core's reset
state on its own edges and must see it on two ``axi_aclk`` edges, which take
four ``clk`` cycles. The minimum is 3 + 1 + 4 = 8 ``clk`` cycles. For
``axi_aresetn`` the reset needs three ``axi_aclk`` cycles for its
synchronizer and distribution register, and one more so that the core, which
reads the AXI reset on ``clk``, sees it on two ``clk`` edges and drops any
withdrawn access. The minimum is 3 + 1 = 4 ``axi_aclk`` cycles. Both come to
8 ns.

A reset of one domain alone leaves the other domain running. What it does to
the other domain, and how the ports behave meanwhile, is specified in
*Interface of the defect screening engine* (section Clocks and resets).

Sizing
------

The number of classifier lanes moves the size most. ``LANES`` = 4 was
planned, with one lane per plane. ``LANES`` = 2 saves two lanes and doubles
the scan time per step to about 530 cycles, and the update queue still holds
the 5 updates that can then wait. The parameter is set to the count that
comes nearest the 50,000-cell estimate at the first synthesis of the full
design.

The first synthesis (run ``place-1``) gave these counts with
``LANES`` = 2, at the slow corner with LVT and SLVT cells, before scan
flops, placement buffers and the clock tree:

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 16

   * - Unit
     - Modules
     - Planned cells
     - Synthesized cells
   * - Ingest
     - ``fail_ingest``, ``popcount_tree``
     - 6,000
     - 1,776
   * - Log
     - ``log_slice`` x 4, ``update_queue``
     - 8,000
     - 26,062
   * - Step control
     - ``sweep_control``
     - not planned
     - 626
   * - Classifier
     - ``classifier_lane`` x 2
     - 14,000
     - 18,897
   * - Solver
     - ``spare_solver``, ``regfile_128x64``
     - 3,000
     - 5,662
   * - Record link
     - ``record_link``
     - 2,500
     - 3,436
   * - Registers
     - ``axi_registers``, ``core_access``
     - 2,500
     - 3,460
   * - Total
     - with the reset synchronizers and glue
     - 36,000
     - 62,336

The log is three times its plan. Each slice keeps 512 layer state bits in
flip-flops and registers the 192 macro output bits, the 192 scan data bits
and the 192 write data bits, so a slice has about 1,180 flip-flops. The
lanes are larger too, with about 2,800 flip-flops each for the 128 pillar
trackers, the record queue and the run state.

With four lanes the same synthesis comes to about 81,000 cells (two more
lanes of about 9,400 cells each), and a quick synthesis of both variants
with one mapping script gave 60,400 and 45,800 cells. Two lanes are
therefore nearest the estimate, and ``LANES`` = 2 is set. The scan takes
533 cycles per step in the testbench (run ``route-4``).

The synthesized standard cells cover 8,758 um2 against the planned 6,300 um2,
so the outline under Floorplan is derived from that figure.


Floorplan
---------

Core size
~~~~~~~~~

The outline is a rectangle at 1.2:1 (width to height), sized to 52%
utilization of standard cells and macros at the start of floorplanning,
before padding and hold repair.

=================================== ====== ==========
Item                                Count  Area (um2)
=================================== ====== ==========
Standard cells at 0.126 um2 average 50,000 6,300
Count macros, 16.72 x 42.0 um       4      2,809
Flag macros, 16.72 x 84.0 um        4      5,618
Remap register file, 8.36 x 33.6 um 1      281
Total                                      15,008
=================================== ====== ==========

The core area is 15,000 / 0.52 = 28,850 um2. At 1.2:1 the height is
sqrt(28,850 / 1.2) = 155 um and the width 1.2 x 155 = 186 um. The plan
takes 185 x 155 um (28,675 um2, 52.3%). The floorplan script computed these
figures from the synthesized area until RTL freeze, which fixed the outline.

With the synthesized 8,758 um2 of cells and 8,708 um2 of macros (run
``place-1``), the script sets the core to 200.88 x 167.40 um (620 rows) at
51.94%, inside a die of 203.472 x 169.560 um. This is the outline of the
RTL freeze, and the script now keeps its 620 rows and prints the count that
the netlist would ask for. In run ``route-4`` synthesis gave 8,762 um2 of
cells, so the same outline started at 51.95%.

Strips
~~~~~~

The block is arranged from west to east in the order of the data flow. A
macro column is one plane's count macro on the south edge of the core, with
its flag macro 0.096 um above it, 126.1 um in all. In a pair the two columns
stand 0.432 um (8 sites) apart on their pinless sides, the west one in R0
and the east one in MY, so the pins of both face outward into the channels.
The strips as placed in run ``route-4``, with x from the die's left edge:

================ ========== ================= ================================
Strip            Width (um) x (um)            Contents as placed
================ ========== ================= ================================
Ingest           17.06      1.296 to 18.360   Input registers at the ``fail_``
                                              pins, counter tree, page
                                              pipeline, part of slice 0
Plane 0 channel  21.55      18.360 to 39.906  Slice 0, part of slice 1
Macro pair 0/1   33.87      39.906 to 73.778  Plane 0 (R0, pins west),
                                              plane 1 (MY, pins east)
Shared channel   43.15      73.778 to 116.924 Lane 0, slices 1 and 2, part of
                                              slice 3
Macro pair 2/3   33.87      116.924 to        Plane 2 (R0, pins west),
                            150.796           plane 3 (MY, pins east)
Plane 3 channel  21.49      150.796 to        Slice 3, parts of lane 1 and the
                            172.288           solver
East column      29.89      172.288 to        Record link, most of lane 1,
                            202.176           part of the solver, remap
                                              register file
================ ========== ================= ================================

The macros are placed as follows (lower left corner, run ``route-4``):

============================================ ====================== ====== ======= ======
Instance                                     Cell                   Orient x (um)  y (um)
============================================ ====================== ====== ======= ======
``g_slice[0].u_slice/count_memory/memory``   ``fakeram_256x64``     R0     39.906  1.104
``g_slice[0].u_slice/flag_memory/memory``    ``fakeram_256x128``    R0     39.906  43.200
``g_slice[1].u_slice/count_memory/memory``   ``fakeram_256x64``     MY     57.058  1.104
``g_slice[1].u_slice/flag_memory/memory``    ``fakeram_256x128``    MY     57.058  43.200
``g_slice[2].u_slice/count_memory/memory``   ``fakeram_256x64``     R0     116.924 1.104
``g_slice[2].u_slice/flag_memory/memory``    ``fakeram_256x128``    R0     116.924 43.200
``g_slice[3].u_slice/count_memory/memory``   ``fakeram_256x64``     MY     134.076 1.104
``g_slice[3].u_slice/flag_memory/memory``    ``fakeram_256x128``    MY     134.076 43.200
``u_solver/table_memory/memory``             ``fakeregfile_128x64`` R0     193.816 1.104
============================================ ====================== ====== ======= ======

The remap register file stands in the south-east corner of the core, with
its pins facing west toward the solver. The columns end at y = 127.2 um, so
41.3 um of rows remain above them, up to the core's top edge at 168.48 um.
No unit is fenced, and the rows above the columns take what the placer puts
there. In run ``route-4`` they hold 1,165 um2 of cells, most of them from
the slices of planes 1 and 2, the solver, the AXI registers and the window
access. The clock entry is at the middle of the north edge, over the shared
channel.

Channel widths
~~~~~~~~~~~~~~

The floorplan script sizes each column from its own synthesized cells, with
2.5 hold buffers for each macro input of its planes, at 60% density over the
core height, which leaves room for the wiring to the macro pins. With two
lanes the cells of each lane are shared between its two planes, and the
east column also takes the register file with its halo. No column is
allowed below 14 um, so that its rows keep their tap and end cells. The
133.14 um beside the macro pairs is then shared out in proportion to these
needs:

=============== ========= ======= ========== ================ ==============
Column          Cells um2 Need um Width (um) Density placed   Final density
                                             (``place-1``)    (``route-4``)
=============== ========= ======= ========== ================ ==============
Ingest          495       14.0    17.06      19%              23.8%
Plane 0 channel 1,773     17.7    21.55      25%              27.2%
Shared channel  3,549     35.3    43.15      57%              62.9%
Plane 3 channel 1,767     17.6    21.49      48%              51.5%
East column     1,360     24.4    29.89      42%              50.6%
=============== ========= ======= ========== ================ ==============

Both runs gave the same cell areas and widths. The final densities count the
standard cells whose centre lies in the column, without fill and taps, over
the rows of the column. With two lanes, lane 0 serves planes 0 and 1 and
settles in the shared channel, and lane 1 east of the second pair, so the
plane 0 channel and the ingest strip run light. Global routing had no
overflow in run ``route-4``, so the widths stand.

Halos and blockages
~~~~~~~~~~~~~~~~~~~

Every macro has a 2 um halo on each side, and no rows are left between the
two columns of a pair or between a count macro and its flag macro. The two
gaps of 0.432 um inside the pairs are too narrow for tapped rows and get
soft placement blockages. The scripts find the macros by their masters and
the ports by their names.

The ``fail_`` port has 281 pins along the west edge, most of them at a
pitch of 0.576 um (run ``route-4``). The pin edges of every port are listed
in *Integration notes for the defect screening engine*.

Clocking
--------

Both clocks must reach every register and macro clock pin with at most
350 ps of insertion delay and at most 80 ps of skew, measured by the
project's own script on the final layout. The port budgets count from the
mean clock arrival at the registers, because the compare units and the
sequencer are balanced to the same insertion.

The ``clk`` trunk enters at the middle of the north edge, over the shared
channel. It runs south on M7 and branches west and east on M6 to the ingest
strip, the three plane channels and the east column. Every clock net above
the last buffer level ahead of the flops is a trunk and stays on M6 and M7,
and leaf nets use the signal layers. In release 1.0 (run ``route-4``), 1,441
pieces of trunk wire lie off M6 and M7. The trunk route of the
Manufacturability rules leaves none since release 1.1 (runs
``release-1.1``, ``release-1.2`` and ``release-1.3``). The farthest registers, at the south
corners, are about 100 + 168 = 268 um of wire from the clock pin, so the
tree is built and checked at the slow corner, where the insertion is
largest. ``axi_aclk`` has a small tree of its own near the north edge,
balanced to ``clk`` because the two domains exchange data in every cycle.

The macro clock pins hang on the register tree, as leaves of the buffers that
clock the flops around them, and have no tree of their own. Clock gates are
ICGs whose ``SE`` is driven by ``scan_en``. They stop the layer state bits,
the pillar run counters and the free bitmaps while they are idle.

Tree structure
~~~~~~~~~~~~~~

Every buffer of the tree is a ``BUFx16f`` in SLVT, the only cell that the
tree builder is given. SLVT is the fastest flavour, and the tree needs its
speed for the insertion limit: with the trunks held on M6 and M7 the latest
``clk`` register arrives 272.5 ps after the port at SS (run route-4), against
350 ps. A single size gives every level of the tree the same delay, so
branches of equal depth stay balanced at both corners (skew 69.7 ps at SS and
67.9 ps at FF in route-4). On the placement of run cts-1, ``BUFx16f`` gave
93 ps of skew, ``BUFx12`` 103 ps and ``BUFx24`` 83 ps, the last at 1.4 times
the area. The tree's buffers count towards the SLVT share (12.66% of the
cells in route-4).

Each clock port drives one ``BUFx16f`` placed just inside the core below the
pin, so that the port's driver sees a short net. The tree is built only below
that buffer, and the clock gates' outputs get no tree of their own. A clock
gate therefore stands at the leaf level, in the place of a leaf buffer, and
its registers see the same depth as the free registers:

* A gate with more than 24 registers is cloned before the tree is built.
  Each copy takes one compact group of registers, found by cutting the
  group's bounding box across its longer side, and is placed at the group's
  centre. The 4 free bitmap gates (128 registers each), the 16 record link
  entry gates (64 each) and 10 lane gates become 200 gates in all.
* Each gate is sized by its load: ``ICGx2`` up to 4 registers, ``ICGx3`` up
  to 12 and ``ICGx5`` up to 24.
* The tree builder moves the port buffers to the middle of their loads, which
  leaves the port's driver on a long wire and cost about 50 ps of insertion.
  They are put back below their pins once the tree is built.
* The tree builder puts each branch buffer at a branch point of its H-tree,
  and a point on a macro column leaves the buffer at the column's edge, up
  to 130 um from the leaf buffers it drives. Each buffer that drives only
  leaf buffers is moved to the centre of its leaves, outside the macros,
  with the dummy loads of its net. On the placement of run ``route-11``
  this took the clk skew after the clock tree stage from 140 to 76 ps at
  SS (run ``cts-3``).
* Each gate is then resized one step a round, for up to four rounds, until
  the mean arrival of its registers is within 10 ps of the mean arrival of
  the free registers of its clock. Its own delay is the one part of a gated
  branch that can move without changing the tree. No gate goes below
  ``ICGx2`` for up to 8 registers, ``ICGx3`` for up to 16 and ``ICGx5`` for
  more, which keeps the routed slew at the registers' clock pins under the
  60 ps that sign-off allows at TT.
* ``axi_aclk`` has 150 registers and a shallow tree, so a chain of ``BUFx4``
  at its port delays it until its mean arrival matches that of ``clk``.

The figures of each run are in the runs table. The constraints set no
``set_max_transition -clock_path``, so the clock pin slew is held by the
signoff command's own limit.

Tree as built
~~~~~~~~~~~~~

The final layout of run ``route-4`` has these trees:

.. list-table::
   :header-rows: 1
   :widths: 12 30 34 10 14

   * - Clock
     - Buffers
     - Depth
     - Gates
     - Dummy loads
   * - ``clk``
     - 534 ``BUFx16f``, with the port buffer and the 10 macro clock buffers
     - 8 ``BUFx16f`` to a free register or a macro clock pin, 6 ``BUFx16f``
       and a gate to a gated register
     - 584
     - 378
   * - ``axi_aclk``
     - 26 ``BUFx16f``, 6 ``BUFx4``
     - 6 ``BUFx4`` and 4 ``BUFx16f`` to every register
     - none
     - 8

The dummy loads are cells that the tree builder adds to even out its
branches, with no output connected. Most of them are LVT and SLVT inverters,
and 7 are ``BUFx16f``. The ``clk`` tree reaches 5,282 free registers, 8,498
gated registers and 10 macro clock pins, and the ``axi_aclk`` tree 150
registers.

Of the 584 clock gates, 384 drive 8 or 16 registers each, and the other 200
are the 30 gates that were split and their copies. Sizing by load made every
gate an ``ICGx3`` or an ``ICGx5`` (256 and 328), and the balancing rounds
left these sizes:

================== ===== ========= ========= ========= ============== ===========
Registers per gate Gates ``ICGx2`` ``ICGx3`` ``ICGx5`` ``ICGx6p67DC`` ``ICGx8DC``
================== ===== ========= ========= ========= ============== ===========
8                  256   97        142                                17
16                 128             94        31        3
21 to 23           200                       62        40             98
All                584   97        236       93        43             115
================== ===== ========= ========= ========= ============== ===========

The project's clock check measured the insertion and skew on the extracted
final layout (run ``route-4``), with the same figures in both modes:

============ ====== ============ =======
Clock        Corner Insertion ps Skew ps
============ ====== ============ =======
``clk``      SS     272.5        69.7
``clk``      FF     200.9        67.9
``axi_aclk`` SS     259.4        8.8
``axi_aclk`` FF     161.5        8.4
============ ====== ============ =======

The mean arrivals, to which the chip balances its tree, are given in
*Integration notes for the defect screening engine* (section Clocks).

Hold at the macros
~~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold, 55 ps with the 10% derate on their
typical-only model, and the hold uncertainty adds 10 ps. A flop's
clock-to-output at FF is 28 to 36 ps, so a macro input driven from a flop
next to it is about 30 ps short. The block has 992 macro inputs (74 on each
count macro, 138 on each flag macro, 144 on the register file), and each was
expected to need two or three hold buffers at FF. That is about 2,500
buffers, which the channel widths allow for.

An early macro tap is the alternative. Clocking the macros up to 40 ps ahead
of their registers covers most of the shortfall. It costs 40 ps of setup on
the paths into the macros, which are a flop and at most one mux, and moves
the macro outputs 40 ps earlier, which their registers' hold absorbs because
the macro clock-to-output is over 200 ps. The tap spends half of the 80 ps
skew limit, so it is chosen only if the tree leaves that much. The choice is
made from the figures of the placed design after clock tree synthesis.

As built, the tree leaves no room for the early tap: the skew after routing
is 69.7 ps at SS (run ``route-4``). Each macro clock pin has a buffer of its
own, fed from the net ahead of the nearest leaf buffer, so the macros are
clocked with their registers, and hold repair adds the buffers instead.

Hold buffers
~~~~~~~~~~~~

Hold is repaired after the clock tree and again after global routing, with
``scan_en`` free so that the shift paths are repaired with the functional
ones, and the ECO round repairs what is left. Every hold buffer is a
``BUFx2_ASAP7_75t_L`` named ``hold`` and a number, in the hierarchy of the
logic it was inserted into. The final layout of run ``route-4`` holds 13,479
of them, as many as the repairs report inserting (12,658 after the clock
tree, 814 after global routing and 7 in the ECO round). The flow prints the
count after the clock tree and after global routing, matching the last
component of each name, and its figures equal the repairs' (12,658 and
13,472 in run ``release-1.0``).

Each buffer is assigned below by the pins that its output reaches through
further buffers and inverters:

========================== ======= ============================================
Nets                       Buffers Where they sit
========================== ======= ============================================
Scan links, into ``SI``    7,535   Every column, most in the east column
pins only                          (3,289) and the shared channel (2,402)
Scan links that also feed  374     Every column
logic
Macro inputs               3,016   Shared channel (1,642), plane 0 channel
                                   (686), plane 3 channel (684)
``fail_`` inputs           1,705   Ingest strip
Other register inputs and  849     Every column
ports
Total                      13,479
========================== ======= ============================================

The scan links take most of them. A link is a flop's output wired straight
to the next ``SI`` pin, so its only delay is one clock-to-output of 28 to
36 ps at FF. The chains are stitched by placement, and a link that passes
from an early to a late branch of the tree must also cover up to 67.9 ps of
skew and 10 ps of hold uncertainty at FF. The shift mode is signed off for
hold at FF like the functional mode, so these links are repaired too. Of the
13,930 ``SI`` pins, 5,188 have hold buffers ahead of them, up to nine in a
row. The macro inputs need the macros' 55 ps of derated hold and the
uncertainty, and 792 of the 992 have buffers ahead of them, up to seven in a
row. The ``fail_`` inputs have a hold budget of 0 ps from the mean clock
arrival, and their registers stand next to the pins.

Power grid
----------

The grid of run ``route-4`` has a ``VDD`` and a ``VSS`` strap in each
period of the pitch:

====== ========== ========== ========== =========================================
Layer  Direction  Width (um) Pitch (um) Use
====== ========== ========== ========== =========================================
M1, M2 horizontal 0.018      0.54       Rails of the standard cell rows
M5     vertical   0.12       2.7        Straps over the core, 0.072 um apart,
                                        and over each macro every 5.0 um to
                                        meet its M4 rails
M6     horizontal 0.288      5.4        Straps, 0.096 um apart
M7     vertical   0.032      2.56       Straps on the middle free track between
                                        two reserved tracks, 0.256 um apart,
                                        never on a reserved track
M8     horizontal 1.6        10.8       Straps, 3.8 um apart
M9     vertical   1.6        10.8       Straps, 3.8 um apart, which are the
                                        block's ``VDD`` and ``VSS`` pins (18
                                        and 19 straps)
====== ========== ========== ========== =========================================

The reserved M7 tracks are 0.256 um apart, so an M7 strap between two of them
can only be of minimum width, and its vias avoid the reserved tracks as well.
M8 and M9 carry most of the current across the block.

Static IR drop must stay at or below 2% of the supply on each rail, which is
14 mV at the typical 0.7 V at which it is analysed. The macros are the
largest local loads. At 1.0 GHz each count macro is taken at 3 mW, each flag
macro at 5 mW and the register file at 2.5 mW, 34.5 mW in all or about 49 mA
at 0.7 V. One plane's column draws 8 mW (11 mA) through the M5 straps over
it. These powers are estimates, because the macro views are abstract SRAM
models, and every power and IR figure that rests on them is an estimate too.
The power of the logic comes from the activity of the testbench's workload
run. The block is one flat level, so the 2% is not shared out between levels
inside it. The drop in the chip grid above the M9 pins is outside this
budget. On the final layout of run ``route-4`` the worst drop is 1.6983%
(11.9 mV) on ``VDD`` and 1.5786% (11.1 mV) on ``VSS``, both at the register
file ``u_solver/table_memory/memory`` (estimates).

Scan test
---------

The block has full scan with 16 chains. A chain holds the flops of one clock
domain only, and the chains are divided between the domains in proportion to
their flops, at least one each. No chain ends on the first stage of a
synchronizer. The scan flop is ``SDFHx1``, whose only output is ``QN``, so
every stage of a chain inverts and the value seen at ``scan_out`` depends on
the parity of the chain's length. The plain flops are swapped for scan flops
after floorplanning, so that placement times the scan flops, and the chains
are stitched during placement. In shift mode (``scan_en`` = 1) both clocks
run at 100 MHz, every port has 4.0 ns of the 10 ns period outside the block,
and the clock gates pass the clock through their ``SE`` input. The project's
shift simulation flushes every chain.

Timing budget
-------------

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV and with the three
macros derated by 10%, because they have a typical view only. Hold is also
signed off at FF. A ``clk`` stage has 1000 ps, less 30 ps of setup
uncertainty, about 50 ps of flop clock-to-output and setup, and 50 ps of
clock skew, so 1000 - 30 - 50 - 50 = 870 ps are left for logic and wire.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Path
     - Budget (ps)
     - Logic and wire
   * - ``clk`` to ``clk``
     - 1000 - 30 - 50 - 50
     - 870 ps
   * - Macro output to its register
     - 1000 - 30 - 50 - 240 (218 derated) - 25 (setup)
     - 655 ps
   * - Register to macro input
     - 1000 - 30 - 50 - 25 (clock to output) - 55 (setup derated)
     - 840 ps
   * - Between ``clk`` and ``axi_aclk``, either way
     - 1000 - 40 - 50 - 50
     - 860 ps
   * - ``axi_aclk`` to ``axi_aclk``
     - 2000 - 40 - 50 - 50
     - 1860 ps

The port budgets are listed in *Integration notes for the defect screening
engine*. Long paths are cut in the RTL while it is cheap. Before routing
starts, the placed design must be within about 5% of the period at SS (worst
slack no lower than -50 ps), with scan flops, clock gates, OCV and
uncertainty in. At most 28% of the cells may be SLVT, and LVT is the primary
flavour.

The flow repairs setup to 25 ps and hold to 10 ps of slack on its own
parasitic estimates, which missed some routed paths by up to 37 ps (run
``route-2``). So the routed database then goes through one ECO round
(``flow/eco.tcl``). It reads the parasitics that the final report extracted
from the routed wires, repairs slew and capacitance to 5% under their
limits, setup to 10 ps and hold to 5 ps, legalizes only the new and resized
cells, and routes only the changed nets again. A second round runs when the
first leaves a miss. In run ``route-4`` one round added 11 cells and
resized 6, and left no slew or capacitance limit exceeded.

``repair_design`` sizes a driver on estimated wire, so a long net that it
does not change can stay over its slew limit on the extracted parasitics.
The round therefore sizes the driver of each slew violation that
``repair_design`` leaves to the smallest master of its family that brings
the net 5% under the limit. In run ``route-12`` this took the BUFx2 that
drives 144 um of wire to ``scan_out[10]`` from 323.9 ps to 216.6 ps with a
BUFx3.

The block is hardened as one flat level, with no hardened partition inside
it. Flat timing across a hierarchy therefore does not apply, and every path
is timed by the block's own sign-off.

Manufacturability rules
-----------------------

The product's rules are applied by script to the installed kit at build
time:

* Signals route on M1 to M7. M8 and M9 carry only ``VDD`` and ``VSS``.
* Every fourth M7 track across the block is reserved for the chip's global
  routing. These are the track indices 3, 7, 11 and so on from the die's
  left edge, 0.256 um apart. Routing obstructions cover them, and the power
  grid's M7 straps and vias avoid them.
* Clock trunks route on M6 and M7 only. Clock pins are on M7, off the
  reserved tracks.
* Flops, full adders and every master with five or more signal pins get one
  placement site (0.054 um) of padding on each side. The list of masters is
  built from the kit's LEF at build time.

The project's rule check reads the final database and counts clock trunk
segments off M6 and M7, block wires on reserved M7 tracks, and listed cells
without their padding. Each count must be zero. The check is also run once
on a damaged database to show that it fails.

A clock net is a leaf when it drives a register or macro clock pin, and a
trunk otherwise, so the nets that feed the clock gates are trunks. Every
cell pin is on M1, so the drop from a trunk to a buffer or gate passes the
lower layers. The pieces of that drop that lie within 0.25 um of a pin of
their own net are pin-access stubs. They belong to the pin's connection and
not to the trunk's run, so the check lists them apart and does not count
them. Fill and decap cells inserted after routing may abut a padded cell,
because they carry no signal.

The flow gives clock nets the M6 to M7 range for global routing and routes
every net again once the repairs are done. The global router treats that
range as a preference and still gives some trunk segments M4 and M5 (run
``route-2``, up to 27.6 um on M5). So after the last global route every
trunk guide on M2 to M5 is moved to M6 or M7 by its direction, and each via
stack of a trunk is carried up to M7, which the detailed router then
follows. The guides cannot hold the wire inside a pin's own global routing
cell (0.57 um square), where the stack down to the pin may still jog on the
lower layers.

Closing M2 to M5 to the trunks outside 0.25 um of their pins does not meet
the rule either (run ``trunk-windows-1``). Some trunk pins lie where no via
stack from the pin reaches an M6 track inside the pin's window, and where
two windows of one net overlap, the router joins the two pins below M6
(run ``trunk-passes-1``). The flow therefore gives every trunk pin a window
of its own, keeps the tree's cells where each pin has a via landing in its
window, and routes the trunks alone before the other nets.

*Windows.* A pin's window is its box grown by 0.25 um. Where the windows of
two pins of one net come closer than 0.1 um, both are cut across the wider
of the two gaps between the pins, at its middle, so that the two windows
end 0.1 um apart. A cut window lies inside the pin's window of the rule
check, so trunk metal on M2 to M5 inside it is a stub.

*Landings.* A landing is a stack of ``VIA12`` to ``VIA56`` on the layers'
tracks, joined on each layer along its direction and grown to the layer's
minimum area, with its M2 to M5 metal inside the cut window. Every shape on
M2 to M6 keeps from the power wiring the layer's spacing (0.072 um beside
the straps and the wide grid via pads, by the spacing tables), its
end-of-line spacing and keep-out, and its corner spacing, all read from the
technology LEF. The M2 to M5 shapes keep the same distances from the edge
of the window, which the trunk route closes with wide obstructions (0.072
um on M4 and M5, 0.031 um on M2 and M3). The corner rule is taken as a
square and the keep-out as its whole region, both stricter than the LEF.
``flow/trunk_stack.tcl`` searches for a landing depth first, from the pin's
M1 shapes upwards, nearest the middle of the window first.

*Placement.* After the tree and its hold repair, ``flow/trunk_clear.tcl``
moves each clock buffer, inverter, clock gate or load cell with a pin
without a landing to the nearest site, in its row's orientation, where all
of its trunk pins land and every landed pin of the same nets whose window
the move cuts still lands. Each ordinary cell under the new site counts as
10 sites of distance. A move changes its neighbours' cut windows, so the
stage surveys the pins again and moves what is still blocked, for up to
four rounds. The ordinary cells under the new sites are then moved aside by
legalization while every other cell stays ``LOCKED``. The stage fails
unless every trunk pin lands, and leaves the cells with trunk pins ``FIRM``
so that later legalization keeps them in place. The global-route stage
checks the landings again after its repairs. The power grid was kept: its
static drop (``VDD`` 1.698%, ``VSS`` 1.579% in ``release-1.0``, estimates)
leaves 0.3% to the 2.0% limit.

*Routing.* ``make trunk-passes`` routes the trunks alone on the global-route
database, in passes over nets whose windows lie at least 0.1 um apart
(a greedy colouring of the conflict graph, DSATUR). Each pass removes the
other signal nets and the cells more than 2 um from every window, closes M2
to M5 outside its windows, and holds the wiring of the earlier passes as
obstructions. Around each window lie two strips 0.024 um wide and 0.024 um
apart, and beyond 0.1 um the rest of the die is closed by wide rectangles.
A strip narrower than the spacing table's 0.025 um needs only the minimum
spacing from a wire, and no wire fits between the strips. A wide
obstruction at the window's edge would need 0.072 um, which the router
broke at the edges of some windows (run ``trunk-passes-2``). Each pass
records its nets' wires step by step (layers, vias, rules and pins), so that
the join and the detailed route can write them into other databases of the
same design. A pass opens its windows to every net in it, so a net whose
wire leaves its own windows, or that has a router marker, is routed again
alone afterwards with only its own windows open. The join writes all passes
into one database and checks that every trunk pin is connected through its
net's metal.

The passes before a pin's own could take the M6 tracks of its only
landing (run ``trunk-passes-2``), so every pass also obstructs the M6 pad
of the landing of each pin that it does not route. On the placement moved
from ``release-1.0``'s clock tree (run ``trunk-landing-2``) the trunk route
then passes the rule check with no piece off M6 and M7, no router marker
and every pin connected (run ``trunk-passes-3``).

``make trunks`` runs the passes after the global route and keeps their
records only when the join and the rule check pass. The detailed route
holds every trunk net as special wiring of its own net from the records,
routes the other nets around them and writes the trunks back as ordinary
wiring, checked against the records. The stored pin access is cleared
before that route, because the router otherwise ends in a segmentation
fault when it writes back the access points of the held nets' pins. The
ECO round holds the trunks the same way around its own detailed route.

The router does not check the convex corner rule of M2 to M5 (0.020 um
on M2 and M3, 0.040 um on M4 and M5) against held special wiring. Without
a guard it left 39 signal wires 0.018 um diagonally from a trunk shape
(run ``route-6``). ``trunk_hold`` therefore blocks the squares beyond the
four corners of every trunk shape on M2 to M5 while the trunks are held,
in the detailed route and in the ECO round alike, and removes them when it
writes the trunks back. A square beyond one corner alone is not enough,
since the router then moves the wire one track over, where it ends beside
the shape's opposite corner. Squares on M2 within 0.054 um of a cell's
signal pin are left open, because M2 carries the pin access. On the
release 1.1 placement this blocks 64,247 squares, and the detailed route
ends with 0 violations (run ``route-10``).

Pin access lays a signal pin's access via and its patch without seeing
the squares, so a patch can still end diagonally within the corner
spacing of a trunk's landing. ``flow/trunk_corner_edits.tcl`` mends such
places by rule, as a stage of its own after the ECO round. It lists the
signal shapes that lie diagonally within the corner spacing of a trunk
shape, runs the router's checker in a box around each, and at each corner
marker extends one of the two shapes along the axis whose gap already
meets the layer's spacing, until both run side by side. The signal's
shape is tried first, then the trunk's, each to the layer's width past the
other's edge, to its far end and one width beyond. A patch is grown in
place, since the checker still sees the corner of a patch that another
patch covers. Every try is judged by the checker in a session of its own
on a written copy, because within the editing session it keeps seeing a
patch as it was before the edit. The stage stops when a place has no
try left.

The squares replace the corner repair of release 1.1, which routed the
flagged signal nets again in up to four rounds (70 min at 12 threads in
run ``release-1.1``) and still needed three edits named by their
coordinates. On release 1.1's repaired database the rule mends the same
two places with one extension each, and on the detailed route with the
squares it mends the two places left there (run ``route-10``).

RTL freeze
----------

The RTL of commit f6b932a is frozen. Later RTL changes need a reason from a
report, a review or a failing test, and each is recorded with that reason.
The outline is fixed with it:

========== ================= ===============
Outline    Width x height    Area
========== ================= ===============
Die        203.472 x 169.560 34,500.7 um2
Core       200.880 x 167.400 33,627.3 um2
========== ================= ===============

Both are at 1.2:1, and standard cells and macros took 51.94% of the core at
the start of floorplanning (run ``place-1``). On the final layout of run
``route-4`` they take 58.71%.

Verification
------------

The reference model and the self-checking testbench are written from
*Interface of the defect screening engine*. The testbench reports three
figures:

======================== =================================== ==================
Figure                   Meaning                             Goal
======================== =================================== ==================
``beats_per_cycle``      Beats accepted per cycle while the  1.0
                         stream runs
``page_count_latency``   Worst cycle of ``page_count_valid`` At most 7 (6 by
                         after a page's last beat            design)
``scan_cycles``          Cycles from the step end to the end About 530 with two
                         of the scan                         lanes (533 in
                                                             ``route-4``)
======================== =================================== ==================

The design is built with two lanes, so the logic of a lane with one plane
is not elaborated in the signoff command's bench, coverage or mutants. You
run that logic with ``make bench-lanes4``, which copies the RTL with
``LANES`` = 4 (``scripts/lanes_variant.py``) and runs the design check, the
testbench and coverage on the copy. CI runs it beside the other RTL checks.
On the copy the scan takes 273 cycles and the runs reach 99.45% of lines
and 97.80% of branches (run ``bench-4``). A fault in the one-plane scan
start is listed under ``[[fault]]`` in the sign-off configuration, and the
four-lane testbench must fail on it. Mutants are drawn from the two-lane
build only.

The bench run or flow run that covers each fault found in the review of this
plan is listed in *Design review of the plan*.
