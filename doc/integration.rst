Integration notes for the defect screening engine
=================================================

The defect screening engine ``defect_screen`` is delivered as one flat hard
block for ASAP7, with a die of 203.472 x 169.560 um around a core of
200.88 x 167.40 um that holds nine SRAM macros. You place one copy for each eight-channel site group, with the
compare unit on its west side and the test sequencer on its east side. The
ports and registers are specified in *Interface of the defect screening
engine*, and the design behind them in *Specification of the defect screening
engine*. These notes give what you need to clock, reset, time, route and
power the block in the chip.

Clocks
------

============ ============ ============ =======================================
Clock        Functional   Shift mode   Alignment
============ ============ ============ =======================================
``clk``      1000 ps      10 ns        Reference
``axi_aclk`` 2000 ps      10 ns        Same source, rises with every second
                                       ``clk`` edge
============ ============ ============ =======================================

Both clocks must come from one source. Paths between them are timed as
ordinary synchronous paths of 1 ns, so any phase error between the two at the
block counts directly against those paths. Both clock pins are on the north
edge, on M7.

The compare units and the sequencer exchange data with the block in every
cycle. You must deliver the clocks so that the mean clock arrival at the
block's registers equals that at the registers of the compare unit and the
sequencer, because every port budget below counts from that mean arrival.
The table gives the clock arrival at the block's registers and macros,
measured from each clock pin on the extracted parasitics of the final layout
by the project's clock check (run ``release-1.3``). The ``clk`` figures cover
13,798 registers and 10 macro clock pins, and the ``axi_aclk`` figures 150
registers. Functional and shift mode give the same figures. Balance your
tree to the mean.

============ ====== ====== ======= ====== =======
Clock        Corner Min ps Mean ps Max ps Skew ps
============ ====== ====== ======= ====== =======
``clk``      SS     205.3  233.4   258.8  53.5
``clk``      FF     133.8  158.7   182.5  48.7
``axi_aclk`` SS     251.9  254.1   257.4  5.4
``axi_aclk`` FF     154.2  156.4   159.5  5.3
============ ====== ====== ======= ====== =======

The limits inside the block are 350 ps of insertion delay and 80 ps of skew
on both clocks.

Resets
------

Both resets are active low, asynchronous at their pins and synchronized
inside. Assert and release them while both clocks run, since a synchronizer
sees nothing without its clock.

=============== ======================== =====
Reset           Minimum low time         ns
=============== ======================== =====
``rst_n``       8 ``clk`` cycles         8
``axi_aresetn`` 4 ``axi_aclk`` cycles    8
=============== ======================== =====

At power-up, hold both resets low for at least 8 ns with the clocks running
and release them in either order. If you release ``axi_aresetn`` first, the
slave answers every access to a window or to ``REMAP_REQUEST`` with SLVERR
until the core has left reset. Software should therefore read bit 0 of
``STATUS`` as low before it uses them.

Either reset may also be applied alone at any time. A core reset keeps the
configuration registers, and an AXI reset keeps the log, the queues, the
scans and the remap table. After an AXI reset alone, the slave takes its
first new access only when the core has cleared the access that the reset
withdrew. An access that was still waiting for a macro port is dropped at
once, and one whose read was already issued is cleared within a few ``clk``
cycles.

Port timing budgets
-------------------

The budgets apply in functional mode and count from the mean clock arrival
at the block's registers, given under Clocks. The constraints refer each
budget to the register whose clock arrival lies nearest that mean at every
corner, so the budgets follow the tree. The inside figure is what the block
keeps for its own path, before uncertainty and setup.

=========================== ============ ========= ======= =====================
Ports                       Clock        Direction Outside Inside
=========================== ============ ========= ======= =====================
``fail_*``                  ``clk``      in        400 ps  600 ps to the input
                                                           register
``sweep_*``                 ``clk``      in        450 ps  550 ps
``rec_ready``               ``clk``      in        450 ps  550 ps to the output
                                                           register's load
                                                           enable
``rec_valid``, ``rec_data`` ``clk``      out       500 ps  500 ps from the
                                                           output register
``page_count_*``            ``clk``      out       450 ps  550 ps from the
                                                           output register
``s_axi_*``                 ``axi_aclk`` in, out   1.0 ns  1.0 ns
every port, shift mode      10 ns clock  in, out   4.0 ns  6.0 ns
=========================== ============ ========= ======= =====================

The block's constraints drive every input from ``BUFx2_ASAP7_75t_R`` and load
every output with 10 fF. Where a port in the chip has a weaker driver or a
larger load, put a buffer at the block's pin so that these figures hold.

The minimum delay of every port is 0 ps. Inputs may change at the mean clock
arrival, and the block meets hold against that. Outputs change no earlier
than the mean clock arrival, so the hold of the register that receives them
must be met by the wire from the pin.

Pins and routing
----------------

====== ========================================================== =====
Edge   Ports                                                      Pins
====== ========================================================== =====
West   ``fail_*``                                                 281
East   ``sweep_*``, ``page_count_*``, ``rec_*``                   133
North  ``s_axi_*``, ``clk``, ``axi_aclk``, ``rst_n``,             118
       ``axi_aresetn``
South  ``scan_en``, ``scan_in``, ``scan_out``                     33
====== ========================================================== =====

The west and east pins are on M4, the north and south pins on M5, and the
two clock pins on M7. The pin order view gives the place of each.

The block routes signals on M1 to M7 only. Every fourth M7 track across the
block is kept free of block wires for your global routing. These are the
track indices 3, 7, 11 and so on, counted from the block's left die edge at
the M7 pitch of 0.064 um, so there is one free track every 0.256 um. Place
the block at an x offset that keeps these tracks on your own reserved track
grid. The first reserved track lies 0.208 um from the left die edge and the
last 203.216 um from it, 794 tracks in all. Over the block you may route
signals on the reserved M7 tracks only, since the block's M8 and M9 carry
its power grid.

Abstract
~~~~~~~~

The LEF abstract is written from the final layout by the tool's abstract
writer, which obstructs every occupied layer over the whole block. Its M7
obstruction is then rewritten with an opening along each reserved track:

========================= ====================================================
Layer                     Obstruction
========================= ====================================================
M1 to M6, M8, M9          One rectangle over the whole die
LVTN, LVTP, SLVTN, SLVTP  One rectangle over the whole die
M7                        The whole die except 794 openings over its full
                          height, one on each reserved track, 0.096 um wide
                          and centred on the track (795 rectangles)
========================= ====================================================

An opening is the 0.032 um wire width with the 0.032 um M7 spacing on each
side, so a wire of yours on a reserved track keeps its spacing to the
obstruction. The pins are as the tool writes them: the signal pins on their
edges and the ``VDD`` and ``VSS`` straps on M9.

``make lef-tracks`` reads the abstract back and counts the reserved tracks
that no M7 obstruction comes within half an opening of. The abstract with
the openings, written from the final layout of run ``release-1.3``, leaves
794 of 794 tracks free. ``make lef-whole-m7`` runs the same count on a copy of
the abstract with M7 obstructed whole, and it fails as it must (0 of 794).
Use the views of run ``release-1.1`` or later. The views of ``route-4`` hold
an abstract with M7 obstructed whole, and the views of runs up to
``route-5`` hold timing models written without the wire parasitics (see
Timing model against the block).

Supplies
--------

The block has one power domain with the supplies ``VDD`` and ``VSS``. Their
pins are the block's vertical M9 straps, 1.6 um wide at a pitch of 10.8 um
(18 for ``VDD`` and 19 for ``VSS``), which run over the full height of the
core. Connect your grid to them along their length.

The block holds its static IR drop to 2% of the supply, measured from its M9
pins, with the macro powers of the specification (3 mW for each 256x64
macro, 5 mW for each 256x128 and 2.5 mW for the register file). On the
final layout of run ``release-1.3`` the worst drop at 0.7 V is 1.699%
(11.9 mV) on ``VDD`` and 1.5793% (11.1 mV) on ``VSS``, both at the register
file ``u_solver/table_memory/memory``, and the block draws 83.07 mW on the
testbench's workload at TT. All of these are estimates, because the macro
views are abstract SRAM models. The drop in your grid above the M9 pins is
your own budget.

SRAM macros
-----------

The block contains nine SRAM macros of the kit:

============================================ ========================
Instance                                     Cell
============================================ ========================
``g_slice[0].u_slice/count_memory/memory``   ``fakeram_256x64``
``g_slice[1].u_slice/count_memory/memory``   ``fakeram_256x64``
``g_slice[2].u_slice/count_memory/memory``   ``fakeram_256x64``
``g_slice[3].u_slice/count_memory/memory``   ``fakeram_256x64``
``g_slice[0].u_slice/flag_memory/memory``    ``fakeram_256x128``
``g_slice[1].u_slice/flag_memory/memory``    ``fakeram_256x128``
``g_slice[2].u_slice/flag_memory/memory``    ``fakeram_256x128``
``g_slice[3].u_slice/flag_memory/memory``    ``fakeram_256x128``
``u_solver/table_memory/memory``             ``fakeregfile_128x64``
============================================ ========================

The kit's SRAM views are abstract: a LEF, a Liberty at the typical corner
only, and no layout. The GDS therefore holds ``fakeram_256x64``,
``fakeram_256x128`` and ``fakeregfile_128x64`` as empty cells, placed and
connected but without shapes. You must replace these three cells with the
layout of the real macros before tape-out. The real macros must keep the
size, pins and supply rails of the LEF, because the block was placed,
routed and powered against it.

The sign-off configuration lists the three cells as macros, and the block's
DRC and LVS took them as black boxes, represented by their LEF pins (run
``release-1.3``). DRC ran the kit's rule deck on 72 of the die's 357
windows and found no violation, leaving out 53,336 markers of 15 rules that
the kit's stock blocks break as well. On release 1.1's layout two more
samples of 72 windows, drawn with other seeds, found no violation either.
No further sample was drawn on the layouts of release 1.2 and 1.3. LVS
traced the metal and vias of the GDS to the cells' pins and found no short
and no open, but extracted no device, because the kit has no LVS deck. Run both again on the
chip with the real macros in place.

Every figure that rests on the macros' models is an estimate until the real
macros are characterized. These are the power and IR drop above and the
timing at the macros, which is judged on the typical Liberty with its
delays derated by 10%.

Test mode
---------

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Each chain lies in one clock domain, and every chain inverts at each stage,
since the scan flop has only an inverted output. Hold ``scan_en`` low in
functional mode. In shift mode drive it high and run both clocks at 100 MHz.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/views/``, after the flow has reached it. Each timing model and
parasitic file comes from a session with only its own corner loaded, and the
timing models are written from the functional constraints without the port
drivers and output loads, with the extracted parasitics read back, so that
your own drivers and loads apply.

======================== ============================================== ==================
View                     Content                                        File
======================== ============================================== ==================
GDS                      Layout, with the SRAM cells empty              ``defect_screen.gds``
LEF                      Abstract with pins and obstructions            ``defect_screen.lef``
Liberty                  Timing model at the slow and fast corners      ``defect_screen_slow.lib``,
                                                                        ``defect_screen_fast.lib``
Netlist                  Verilog gate netlist without taps and fill     ``defect_screen.v``
SPEF                     Parasitics (ASAP7 has one set of RC rules)     ``defect_screen_slow.spef``,
                                                                        ``defect_screen_fast.spef``
SDC                      Constraints of the ``func`` and ``shift``      ``func.sdc``, ``shift.sdc``
                         modes
Pin order                Pins of each edge in order, with layer and     ``defect_screen_pins.txt``
                         place
======================== ============================================== ==================

The hand-off views are those of run ``release-1.3``, release 1.3 of the
block, which is signed off. The runs table says which figures the views of
each run rest on.

Timing model against the block
------------------------------

``make model-compare`` times the final database with the SPEF and the
functional constraints of the views and compares each port group with the
timing model of the same corner. The table gives the worst port of each
group in ps from the clock edge at the clock pin: for inputs the setup
before and the hold after the capturing edge, for outputs the latest and
earliest arrival at the 10 fF of the constraints, and the model's clock
tree paths against the earliest and latest register clock arrival. The
figures were taken on the final layout and views of run ``release-1.3``.
The causes of the differences were found on the layout of run ``route-4``
(run ``model-compare-1``).

===========================  ======  ======  ======  ======  ======  ======
Ports, check                 SS      SS      SS      FF      FF      FF
                             model   block   diff.   model   block   diff.
===========================  ======  ======  ======  ======  ======  ======
``fail_*`` setup             4.5     55.1    +50.6   -40.9   1.8     +42.7
``fail_*`` hold              129.2   153.0   +23.8   98.9    118.0   +19.1
``sweep_*`` setup            -50.9   -4.5    +46.3   -63.6   -23.4   +40.3
``sweep_*`` hold             110.5   136.2   +25.8   100.4   120.6   +20.2
``rec_ready`` setup          175.0   231.5   +56.5   78.2    125.0   +46.7
``rec_ready`` hold           104.1   130.3   +26.2   93.5    114.2   +20.7
``s_axi_*`` in setup         131.1   199.1   +68.0   65.9    122.9   +57.0
``s_axi_*`` in hold          170.8   195.9   +25.1   111.8   130.9   +19.1
``scan_in`` setup, axi_aclk  -55.7   3.2     +58.9   -32.5   19.3    +51.9
``scan_in`` setup, clk       -18.5   29.4    +48.0   -22.0   20.2    +42.2
``scan_in`` hold, axi_aclk   92.9    122.0   +29.1   56.4    78.3    +22.0
``scan_in`` hold, clk        135.7   158.4   +22.8   100.8   122.3   +21.6
``rec_*`` out max            368.9   388.6   +19.7   229.7   242.5   +12.7
``rec_*`` out min            319.6   290.5   -29.1   204.8   186.8   -18.0
``page_count_*`` max         440.8   464.6   +23.8   279.1   294.1   +15.1
``page_count_*`` min         330.1   300.9   -29.2   214.5   196.2   -18.3
``s_axi_*`` out max          400.0   431.3   +31.3   227.6   246.1   +18.5
``s_axi_*`` out min          352.6   323.6   -29.0   207.2   191.4   -15.9
``scan_out`` max, axi_aclk   406.1   502.9   +96.8   255.7   322.1   +66.3
``scan_out`` max, clk        414.6   518.9   +104.3  298.0   364.4   +66.4
``scan_out`` min, axi_aclk   405.8   432.5   +26.7   255.3   282.8   +27.5
``scan_out`` min, clk        303.2   287.6   -15.5   197.7   185.4   -12.3
``clk`` tree min             169.2   160.8   -8.5    113.8   108.1   -5.7
``clk`` tree max             231.4   243.0   +11.6   166.6   174.9   +8.3
``axi_aclk`` tree min        226.4   215.1   -11.3   140.1   133.1   -7.0
``axi_aclk`` tree max        239.1   251.0   +12.0   149.2   156.6   +7.5
===========================  ======  ======  ======  ======  ======  ======

Every difference is over 5 ps, for three causes:

* The block's figures carry the 5% derate and the clock uncertainty (30 ps
  setup on ``clk``, 40 ps on ``axi_aclk``, 10 ps hold), and the model
  carries neither. This is all of the difference on the inputs and the
  clock trees. Apply your own derate and uncertainty to the model.
* The model's output tables are indexed by the whole load of the port net,
  so the wire inside the block from the output buffer to the pin is lost.
  ``scan_out`` has such wire (38.4 fF on ``scan_out[10]``) and arrives
  66 to 104 ps later
  in the block than in the model. This matters only in shift mode, whose
  budget of 4 ns outside the block leaves room for it.
* The model has one table for each output edge and no earliest arrival, so
  the block's earliest output arrivals are up to 15 ps earlier than the
  model's. Allow for this in your hold analysis at the outputs.

The model's clock tree paths give the earliest and latest register clock
arrival only. The mean, to which the port budgets count and to which you
balance your tree, is given under Clocks.

What the sequencer must do
--------------------------

The sequencer's side of the ports is specified in *Interface of the defect
screening engine*. These are the obligations that its designers most need
to keep:

* Sample ``page_count_*`` in the cycle of ``page_count_valid``, which is
  cycle 6 after the cycle in which the page's last beat is on the ``fail_``
  pins. The bound is cycle 7.
* Pulse ``sweep_valid`` at or after the cycle in which the last beat of the
  step's last page is on the ``fail_`` pins, and before the first page of
  the next step ends. The update queue is sized on that timing, and a later
  step end can make it overflow. A page that ends after a page of the next
  step can then be scanned with the next step.
* Wait for the step summary records of all four planes before you end the
  next step. A step end that comes earlier is ignored and counted in
  ``STEP_OVERRUNS``. With the block's two classifier lanes the scans end
  533 cycles after the step end (run ``release-1.3``), and the summaries follow
  after the time the records spend in the link.
* Mark the last step of a block with ``sweep_last`` and give the block in
  ``sweep_block`` with it.
* Drive ``rec_ready`` as you like. It may change in every cycle and may be
  high while ``rec_valid`` is low. The scan never waits for it, but while it
  stays low the lanes' record queues fill and drop records (counted in the
  summaries), the solver stops, and the summaries wait, which holds off the
  next step. Take records steadily during a scan to avoid drops.
