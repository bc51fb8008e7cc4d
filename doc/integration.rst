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
Inside the block the insertion delay is at most 350 ps and the skew at most
80 ps on both clocks. The block's timing model gives its insertion, so that
you can balance your tree to it.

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
at the block's registers. The inside figure is what the block keeps for its
own path, before uncertainty and setup.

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

The block routes signals on M1 to M7 only. Every fourth M7 track across the
block is kept free of block wires for your global routing. These are the
track indices 3, 7, 11 and so on, counted from the block's left die edge at
the M7 pitch of 0.064 um, so there is one free track every 0.256 um. Place
the block at an x offset that keeps these tracks on your own reserved track
grid. Over the block you may route signals on the reserved M7 tracks only,
since the block's M8 and M9 carry its power grid.

Supplies
--------

The block has one power domain with the supplies ``VDD`` and ``VSS``. Their
pins are the block's vertical M9 straps, which run over the full height of
the core. Connect your grid to them along their length. The block holds its
static IR drop to 2% of the supply, measured from its M9 pins, with the
macro powers of the specification (3 mW for each 256x64 macro, 5 mW for each
256x128 and 2.5 mW for the register file). These are estimates, because the
macro views are abstract SRAM models. The drop in your grid above the M9
pins is your own budget.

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
drivers, so that your own drivers apply.

======================== ============================================== ==================
View                     Content                                        File
======================== ============================================== ==================
GDS                      Layout                                         ``defect_screen.gds``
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

The block is not signed off yet. The runs table says which figures the
views of each run rest on.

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
  step end can make it overflow.
* Wait for the step summary records of all four planes before you end the
  next step. A step end that comes earlier is ignored and counted in
  ``STEP_OVERRUNS``. The summaries arrive about 270 cycles after the step
  end with four lanes, or 530 with two, plus the time the records spend in
  the link.
* Mark the last step of a block with ``sweep_last`` and give the block in
  ``sweep_block`` with it.
* Drive ``rec_ready`` as you like. It may change in every cycle and may be
  high while ``rec_valid`` is low. The scan never waits for it, but while it
  stays low the lanes' record queues fill and drop records (counted in the
  summaries), the solver stops, and the summaries wait, which holds off the
  next step. Take records steadily during a scan to avoid drops.
