Interface of the defect screening engine
========================================

The engine ``defect_screen`` takes the fail bitmap of one eight-channel site
group, counts fail bits per beat, sector and page, logs the counts per layer
and string in four planes, classifies layer and pillar defects after every
sweep step, maps defective blocks onto spare blocks, and sends defect records
to the test sequencer. This page gives everything that can be seen at the
ports and the registers. You can verify the block from it alone.

Clocks and resets
-----------------

=============== ========= ===================================================
Port            Direction Description
=============== ========= ===================================================
``clk``         in        Core clock, 1.0 GHz
``axi_aclk``    in        AXI clock, 500 MHz, from the same source as ``clk``
                          and rising together with every second ``clk`` edge
``rst_n``       in        Core reset, active low, asynchronous at the pin
``axi_aresetn`` in        AXI reset, active low, asynchronous at the pin
=============== ========= ===================================================

Every register samples on the rising edge. Each reset passes a two-flop
synchronizer in its own domain and a distribution register, so the logic
behind it leaves reset on the third rising edge of its clock after the pin
rises, and enters reset on the third edge after the pin falls. Registers
behind it take their reset values from the fourth rising edge after the pin
falls through the third after it rises, so a beat or access is first taken at
the fourth edge after the pin rises.

Minimum reset lengths:

=============== ====================== =======================================
Reset           Minimum low time       What it must clear
=============== ====================== =======================================
``rst_n``       8 ``clk`` cycles       synchronizer (2), distribution (1),
                                       clock-gate latches (1), and 4 more so
                                       that the AXI side samples the core's
                                       reset state on two ``axi_aclk`` edges
``axi_aresetn`` 4 ``axi_aclk`` cycles  synchronizer (2), distribution (1),
                                       and 1 more so that the core sees the
                                       AXI reset on at least two ``clk`` edges
=============== ====================== =======================================

What a reset of one domain alone does:

* ``rst_n`` alone clears the whole core: the log's layer state (every log word
  then reads as zero), the ingest pipeline, the update queue, every scan, the
  record queues and the record link, the solver queue, the free-spare bitmaps
  (every spare is free again, so the remap table reads as zero) and the status
  counters. The AXI configuration registers keep their values. While the core
  is in reset, ``page_count_valid`` and ``rec_valid`` are low, fail beats are
  dropped, step ends are ignored, and the AXI side answers every access to a
  core window or to ``REMAP_REQUEST`` with SLVERR in the cycle after it is
  accepted. A window read or ``REMAP_REQUEST`` write that is waiting for the
  core when the core reset starts is answered with SLVERR. Status registers read their reset values.
* ``axi_aresetn`` alone returns the AXI slave to idle and the configuration
  registers to their reset values. Every AXI ready and valid output is low
  while the slave's registers hold their reset values. A core access that is still outstanding is withdrawn, and
  the core drops it, whether it was waiting for a macro port or had already
  read its data. After the reset ends, ``s_axi_awready`` and ``s_axi_arready``
  stay low until the core reports that no withdrawn access is left in it, so
  an answer to an access from before the reset is never returned for a newer
  one. The core keeps its log, queues, scans and remap table.

Port interfaces
---------------

Every input is timed against ``clk`` unless stated. The sequencer and the
compare unit are clocked at the same insertion as the engine's registers.

Fail bitmap
~~~~~~~~~~~

====================== ===== =================================================
Port                   Width Description
====================== ===== =================================================
``fail_valid``         1     A beat is on the port
``fail_data``          256   Fail bits of the beat, 1 = fail
``fail_first``         1     First beat of a page
``fail_last``          1     Last beat of a page
``fail_plane``         2     Page tag: plane
``fail_layer``         8     Page tag: word-line layer
``fail_string``        2     Page tag: string
``fail_page_type``     2     Page tag: page type
``fail_step``          8     Page tag: sweep step
====================== ===== =================================================

The port never stalls and takes one beat in every cycle. The tag is sampled
with the beat that has ``fail_first`` set. A page may be a single beat with
``fail_first`` and ``fail_last`` both set. ``fail_first``, ``fail_last`` and
the tag are ignored when ``fail_valid`` is low.

A page of *N* sectors is 32 sectors of ``SECTOR_BEATS`` beats, sampled with
the first beat. Beat *b* of the page (from 0) belongs to sector
``min(b / SECTOR_BEATS, 31)``. The fail count of a beat is the number of ones
in ``fail_data``. The count of a sector is the sum over its beats, and the
sector's flag is set when that count is greater than ``SECTOR_THRESHOLD``.
The page count is the sum over all beats of the page.

Irregular traffic:

* A page whose number of beats is not ``32 * SECTOR_BEATS`` is still counted,
  reported and logged, and ``PAGE_ERRORS`` is incremented.
* A beat with ``fail_first`` while a page is open abandons the open page (no
  page count, no log update) and starts a new one. ``PAGE_ERRORS`` is
  incremented.
* A valid beat with no page open and without ``fail_first`` is dropped and
  ``DROPPED_BEATS`` is incremented. After ``rst_n`` every beat is dropped this
  way until the next ``fail_first``.

Page count
~~~~~~~~~~

========================= ===== ==============================================
Port                      Width Description
========================= ===== ==============================================
``page_count_valid``      1     One-cycle pulse: a page has ended
``page_count_value``      18    Fail bits of the page, saturating at 262143
``page_count_plane``      2     Tag of the page
``page_count_layer``      8
``page_count_string``     2
``page_count_page_type``  2
``page_count_step``       8
========================= ===== ==============================================

Count the cycle in which a page's last beat is on the ``fail_`` pins as cycle 0.
``page_count_valid`` is high in cycle 6, and the other outputs hold that
page's values in the same cycle. The specification's bound is cycle 7. The
outputs are registered at the pins. Between pulses the value and tag outputs
hold their last values.

Sweep control
~~~~~~~~~~~~~

================ ===== ========================================================
Port             Width Description
================ ===== ========================================================
``sweep_valid``  1     One-cycle pulse: a sweep step has ended
``sweep_step``   8     The step that has ended
``sweep_last``   1     It is the last step of the block
``sweep_block``  16    The block under test, used when ``sweep_last`` is set
================ ===== ========================================================

The sequencer ends a step at or after the cycle in which the last beat of the
step's last page is on the fail port. It ends the next step only after it has
received the step summary records of all four planes for the previous step.
A step end that arrives while any plane of the previous step is still being
scanned, or before every summary of it has entered the record link, is
ignored and counted in ``STEP_OVERRUNS``.

Defect record link
~~~~~~~~~~~~~~~~~~

================ ========= ===================================================
Port             Direction Description
================ ========= ===================================================
``rec_valid``    out       A record is offered
``rec_data``     out 64    The record
``rec_ready``    in        The sequencer takes the record in this cycle
================ ========= ===================================================

A record is transferred in each cycle in which ``rec_valid`` and
``rec_ready`` are both high. ``rec_valid`` and ``rec_data`` are registered at
the pins, and once ``rec_valid`` is high they hold until the transfer.
``rec_ready`` may change in every cycle, and may be high while ``rec_valid``
is low. Every record is sent exactly once.

Configuration and readout (AXI4-Lite)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave port is AXI4-Lite with a 16-bit byte address and 32-bit data, on
``axi_aclk``: ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[15:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and
``s_axi_rready``. The protection signals are not used and have no ports.

The slave serves one access at a time. A write is accepted when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, with ``s_axi_awready`` and
``s_axi_wready`` high together for one cycle, and a read with
``s_axi_arready`` high for one cycle. An access takes effect only if its
valids are still high at the edge that ends that cycle. A master that enters
reset drops them, and the access is then dropped. When a read and a write are both
waiting while the slave is idle, the write is served first. The two low
address bits are ignored. Byte lanes whose ``s_axi_wstrb`` bit is low keep
their value. Responses are OKAY (00), SLVERR (10) or DECERR (11).

Scan
~~~~

================ ===== ========================================================
Port             Width Description
================ ===== ========================================================
``scan_en``      1     Shift enable, low in functional mode
``scan_in``      16    Chain inputs
``scan_out``     16    Chain outputs
================ ===== ========================================================

The chains are stitched during layout. In the RTL ``scan_out`` is tied low.

Register map
------------

Configuration registers live in the AXI domain. Status registers and the
free-spare bitmaps are core registers that the AXI side reads directly.
Windows are served by the core through a request to it, and their reads wait
for a macro port. Unlisted addresses answer DECERR. Writes to read-only
registers and to windows are ignored and answered OKAY.

Configuration
~~~~~~~~~~~~~

======= ==================== ====== ======= ===================================
Offset  Name                 Bits   Reset   Description
======= ==================== ====== ======= ===================================
0x0000  ``ID``               31:0   see     Read only, ``0x44530000 + LANES``
0x0008  ``SECTOR_BEATS``     4:0    16      Beats in a sector; a write below 4
                                            stores 4, above 16 stores 16
0x000C  ``SECTOR_THRESHOLD`` 12:0   64      Sector flag when its count is
                                            greater
0x0010  ``LAYER_THRESHOLD``  15:0   512     A string fails a layer when its
                                            count is greater or equal
0x0014  ``CROSS_STRINGS``    2:0    2       Failing strings that make a
                                            cross-string layer; 0 disables
0x0018  ``PILLAR_THRESHOLD`` 7:0    8       Consecutive flagged layers that
                                            make a pillar run; 0 disables
0x001C  ``REMAP_KINDS``      3:0    0xF     Record kinds that flag a plane for
                                            remap: bit 0 layer, 1 adjacent,
                                            2 cross-string, 3 pillar
0x0020  ``REMAP_PARTNERS``   3:0    0xF     Multi-plane partner planes
0x0024  ``REMAP_REQUEST``    19:0   --      Write only: bits 15:0 block,
                                            19:16 plane mask; reads 0
======= ==================== ====== ======= ===================================

Unused bits read zero. The clamping of ``SECTOR_BEATS`` applies to the whole written word after the
byte strobes. ``SECTOR_BEATS`` and ``SECTOR_THRESHOLD`` are sampled
by the core with the first beat of every page. The classifier settings
(``LAYER_THRESHOLD``, ``CROSS_STRINGS``, ``PILLAR_THRESHOLD``,
``REMAP_KINDS``) are sampled with the first accepted ``fail_first`` beat after
each accepted step end (and after the core reset), and that copy is used for the scan of the step
when it ends. A ``fail_first`` beat in the cycle of the step end counts as
after it. A step that saw no beat is scanned with the values at its step
end. So a write during step 5 applies to step 6 at the earliest, and a whole
step is always classified with one set of values. ``REMAP_PARTNERS`` is read
when the solver serves a request.

A write to ``REMAP_REQUEST`` queues a solver request. Its write response is
given once the core has taken the request, which waits while the solver queue
is full. Bytes whose strobe is low are taken as zero, and a request with an
empty plane mask is discarded.

Status
~~~~~~

Status counters are 16 bits wide, saturate at 0xFFFF, and are cleared by the
core reset only.

======= ========================== ===========================================
Offset  Name                       Description
======= ========================== ===========================================
0x0040  ``STATUS``                 Bit 0 core in reset (reads 1 during it), bit 1 a scan is in
                                   progress, bit 2 the solver queue is not
                                   empty
0x0044  ``PAGES_LOGGED``           Pages entered into the update queue
0x0048  ``PAGE_ERRORS``            Abandoned pages and pages of wrong length
0x004C  ``DROPPED_BEATS``          Beats outside any page
0x0050  ``UPDATE_OVERFLOWS``       Pages lost because the update queue was
                                   full
0x0054  ``RECORDS_DROPPED``        Records lost on full record queues, all
                                   lanes
0x0058  ``STEP_OVERRUNS``          Step ends ignored
0x005C  ``SOLVER_ALLOCATIONS``     Spares allocated
0x0060  ``SOLVER_NO_SPARE``        Requests that found no common free spare
0x0064  ``SOLVER_ACTIVE_CYCLES``   Cycles in which the solver served a request
0x0080  ``SPARE_FREE``             16 words: word ``4 * plane + w`` holds the
                                   free bits of spares ``32 * w`` to
                                   ``32 * w + 31`` of that plane, 1 = free
======= ========================== ===========================================

``SPARE_FREE`` spans 0x0080 to 0x00BC. After the core reset every spare is
free.

Windows
~~~~~~~

=============== ========================= ====================================
Range           Window                    Address of one word
=============== ========================= ====================================
0x2000-0x3FFF   Log counts                ``0x2000 + plane * 0x800 + layer * 8
                                          + half * 4``
0x4000-0x7FFF   Sector flags              ``0x4000 + plane * 0x1000 + layer *
                                          16 + string * 4``
0x8000-0x8FFF   Layer state               ``0x8000 + plane * 0x400 + layer * 4``
0xA000-0xA3FF   Remap table               ``0xA000 + row * 8 + half * 4``
=============== ========================= ====================================

* A log count word holds strings 0 and 1 (half 0: string 0 in bits 15:0,
  string 1 in bits 31:16) or strings 2 and 3 (half 1).
* A sector flag word holds the 32 sector flags of one string, bit *n* for
  sector *n*.
* A layer state word holds ``valid`` in bit 0 and ``fresh`` in bit 1.
* A remap word holds the block fields of planes 0 and 1 (half 0: plane 0 in
  bits 15:0) or planes 2 and 3 (half 1). A field whose spare is free in its
  plane reads as zero.
* Log count and sector flag words of a layer whose ``valid`` bit is clear
  read as zero.

A window read returns the stored word as it stands when the core serves it.

The log
-------

Each plane has 256 log words, one per layer. A word holds a 16-bit count and
32 sector flags for each of the four strings, and two state bits:

* ``valid``: the word has been written since the core reset.
* ``fresh``: the word holds data of a step that has not been scanned yet.

Every page that ends enters the update queue as {step, plane, layer, string,
count, 32 sector flags}, with the page count saturated to 16 bits. The queue
holds 8 updates, the one waiting at its head included, and a page that finds
it full is lost and counted in
``UPDATE_OVERFLOWS``. The queue is served in order, and one update at a time
is written into its plane's word:

* If the word is ``fresh``, the string's count becomes the sum of the stored
  count and the page's count, saturating at 65535, and the string's flags
  become the OR of the stored flags and the page's flags.
* Otherwise the word is rewritten with the page's count and flags for its
  string and zeros for the other strings, and ``valid`` and ``fresh`` are
  set.

After a scan the word still holds the scanned step's data, which software can
read back until the next update to that layer replaces it.

Step order. The engine has one open step, the step of the pages logged
since the last accepted step end (or the core reset). It is set by the first
update that a plane takes after the step end, other than an update of the
closing step. An accepted step end closes the open step, and the closing step
is then the step given by ``sweep_step`` or the open step as it stood at the
step end. Until its scan of that step end has started, a plane takes only
updates of the closing step, whether or not it had a page of that step.
During its scan (behind the pointer) and once the scan has ended, a plane
takes updates of the open step or the closing step, or any update while no
step is open. Any other update waits at the head of the queue until its
plane's next scan has passed its layer, and the updates behind it wait too. Data of two steps is therefore never added
together, as long as every page of a step ends before the first page of the
next step. A page that ends after a page of the next step, which only a late
step end allows, can be scanned with the next step.

Sweep step scan
---------------

An accepted step end starts a scan of all four planes. A plane's scan starts
once 8 cycles have passed since the step end, the queue holds no update of
the closing step for that plane ahead of an update of another step, and no
update of that plane is being written. It reads layers 0 to 255,
one per cycle, from the count and flag macros of its plane, and clears each
layer's ``fresh`` bit as it reads it. A layer that is not ``fresh`` reads as
zero counts and flags. With four lanes the planes are scanned side by side.
With two lanes, lane 0 scans plane 0 and then plane 1, and lane 1 scans plane
2 and then plane 3.

During a scan, an update of the open or closing step, or any update while
no step is open, to a layer behind the scan pointer (already read) is
written at once and the scan pauses for its port cycles: one for a word that
is not fresh (written without a read), two for a fresh word (read, then
written three cycles later). Such an update to the layer under the pointer
or ahead of it waits at the head of the queue until the pointer has passed
it. An update of any other step waits for the plane's next scan, as Step
order describes. Window reads of a plane wait until its scan has ended.
The macro port of a plane is therefore shared in this order: the update
behind the pointer, the scan, other updates, and last the window reads.

The scan time of a plane is 256 cycles, plus 8 after the step end, at most
16 of pipeline, the wait for updates of the ending step that are still
queued at the step end (about 4 cycles each), and the port cycles of the
updates written during the scan.
With two lanes the second plane of a lane adds the first plane's 256 read
cycles and pauses. It does not
depend on the record link.

Classification
~~~~~~~~~~~~~~

For each layer *l* and string *s* of a plane the scan computes:

* ``fail[s]``: the string's count is at least ``LAYER_THRESHOLD``.
* ``cross``: ``CROSS_STRINGS`` is not zero and at least ``CROSS_STRINGS``
  strings fail.
* the flags ``flag[s][n]`` of the 32 sectors *n*.

It reports:

============ ==================================================================
Kind         Rule
============ ==================================================================
Layer        A run of exactly one failing layer in a string, between passing
             layers or the ends of the scan
Adjacent     A run of two or more consecutive failing layers in a string
Cross        A run of consecutive cross-string layers, with the OR of the
             failing strings over the run
Pillar start Sectors of a string whose flag has been set on
             ``PILLAR_THRESHOLD`` consecutive layers ending at layer *l*
             (``PILLAR_THRESHOLD`` not zero)
Pillar end   Sectors of a string whose pillar run (``PILLAR_THRESHOLD`` or more
             layers) had its last flagged layer at *l*
============ ==================================================================

A run is reported once, when it ends: at the first layer that breaks it or at
the end of the scan. Runs that end at the same layer, and pillar sectors that
start at one layer, or end at one layer, are reported together. A pillar run longer
than 255 layers cannot occur.

Record order. A plane's records are sent in the order of the layer at which
they are found: a run is found at the layer after its last layer, and runs
open at layer 255 are found after the scan. A Pillar start is found at its
own layer. Within one layer the order is
Layer or Adjacent for strings 0 to 3, then Cross, then Pillar end for strings
0 to 3, then Pillar start for strings 0 to 3. Pillar records are sent only
for strings with a sector set. The plane's step summary follows its last
record.

Each lane has a record queue of 4 entries. An entry holds all records that
one layer produces. An entry that finds the queue full is dropped, and its
records are counted in ``RECORDS_DROPPED`` and in the plane's summary. The
scan never waits for the queue. The summary has a slot of its own and is
never dropped.

A plane is flagged for remap at a step when it produces a record, sent or
dropped, of a kind selected by ``REMAP_KINDS``.

Spare solver
------------

Each plane has 128 spare blocks, and its free bitmap marks the free ones. A
request is {block, plane mask}. The solver serves one request per cycle:

1. If the mask shares a plane with ``REMAP_PARTNERS``, all partner planes are
   added to it.
2. The free bitmaps of the masked planes are ANDed, and the lowest common free
   index is taken.
3. If there is one, its bit is cleared in every masked plane, the remap table
   row of that index is written with the block in the fields of the masked
   planes only, and a Remap record is sent.
4. If there is none, a No-spare record is sent and nothing changes.

Two requests never get the same index in one plane, since the second sees
the bitmap that the first has updated. A block that is requested again gets a
new index. The Remap record sent last is the one in force.

Requests come from the scans and from ``REMAP_REQUEST``. Over the steps of a
block the flagged planes are ORed. When the scans of the step with
``sweep_last`` have ended, a request {``sweep_block``, flagged planes} is
queued if any plane was flagged, and the flags are cleared. The solver queue
holds 4 requests. A scan request is queued ahead of an AXI request offered in
the same cycle. The solver stops while its record cannot enter the link.

Record formats
--------------

Bits 63:60 give the kind. Plane and step are in bits 59:58 and 57:50 where
the kind has them. The step is ``sweep_step`` of the step end that started the
scan, also for a plane that saw no page in that step. Other bits are zero.

============ ====== ============================================================
Kind         63:60  Fields
============ ====== ============================================================
Layer        0x1    49:48 string, 47:40 first layer, 39:32 last layer
Adjacent     0x2    49:48 string, 47:40 first layer, 39:32 last layer
Cross        0x3    47:40 first layer, 39:32 last layer, 31:28 string mask
Pillar start 0x4    49:48 string, 47:40 layer, 31:0 sector mask
Pillar end   0x5    49:48 string, 47:40 last flagged layer, 31:0 sector mask
Summary      0x6    49:40 scan cycles, 39:32 records sent, 31:24 records
                    dropped, 23 plane flagged for remap at this step, 22 last step
                    of block
Remap        0x7    47:32 block, 31:28 plane mask, 6:0 spare index
No spare     0x8    47:32 block, 31:28 plane mask
============ ====== ============================================================

In a Summary, scan cycles count from the cycle in which the step end was on
the ``sweep_`` pins to the cycle in which the summary was written into its
slot, and saturate at 1023. Records sent and dropped saturate at 255.
Remap and No-spare records carry the plane mask after the partners have been
added.

Records of one plane keep their order, and the summary of a plane follows
its records. Records of different planes and of the solver interleave in an
order that is not specified. The link arbitrates round-robin over the lanes
and the solver into a 16-entry queue ahead of the output register.

Where requests meet
-------------------

======================================== ======================================
Case                                     Outcome
======================================== ======================================
Scan, update and window read on one      Update behind the pointer first, then
plane's macros in one cycle              the scan, then other updates, then
                                         the window read
Update of the open or closing step, or   Written at once, the scan pauses for
while no step is open, behind the scan   its one or two port cycles
pointer
Update at or ahead of the scan pointer   Waits until the pointer has passed
Update of a step other than the closing  Waits until the plane's next scan has
one, before its plane's scan has started passed its layer
Update of any other step during a scan   Waits until the plane's next scan has
                                         passed its layer
Two solver requests on one free index    The first takes it, the second takes
                                         the next common free index
Scan request and AXI request in one      The scan request is queued first
cycle
AXI write to a classifier threshold      Applies from the first beat after the
during a step                            next step end
AXI read and write waiting together      The write is served first
Window read during a scan of its plane   Waits for the scan's end
Core answer after an AXI reset           Dropped in the core; no new access is
                                         accepted until the core is clear
AXI access to a window during core reset SLVERR
Step end during a scan                   Ignored, ``STEP_OVERRUNS``
======================================== ======================================
