model-compare-1: timing model against the block's timing
========================================================

The Liberty timing models that the views step wrote for ``route-4``
(``defect_screen_slow.lib`` at SS 0.63 V 100 C and
``defect_screen_fast.lib`` at FF) were compared with the block's own
timing on the final routed database of the same run (``6_final.odb`` of
the ECO variant). Both sides use the functional constraints with
``set_driving_cell`` left out, as when the models were written. The block
is timed with the SPEF of the same corner from the views, read with
``read_spef``, and is not extracted again.

.. code-block:: text

   make model-compare NUM_CORES=2 WORK_HOME=build/model_compare/flow VIEWS_DIR=build/model_compare/views

``WORK_HOME`` and ``VIEWS_DIR`` pointed at a scratch directory that links
the final database and the views of ``route-4``, so that its build stayed
untouched and the tables were written beside the links. The target runs
``scripts/model_compare.tcl`` through the flow's ``run`` target, one
session per corner at two threads. It took 9 min 53 s for both corners.
Both sessions found parasitics on every driver with a load and ended
without a missing figure. The 390 drivers without parasitics are the four
unused AXI address inputs and the 386 dummy loads of the clock tree, which
drive nothing.

.. code-block:: text

   model_compare: parasitics on every driver with a load (390 floating drivers without)
   model_compare: the model's setup and hold tables are scalar; the block's input and clock ports see slews up to 0.0 ps
   model_compare: scan_en, scan_in: timed in neither the model nor the block: scan_en
   model_compare: slow corner compared in 26 rows, 25 with a port more than 5 ps apart

Figures
-------

Every figure is in ps and counts from the clock edge at the block's clock
port. An input's setup figure is how long before the capturing edge the
data must be at the port, and its hold figure how long after that edge it
must stay. In the model these are the ``setup_rising`` and ``hold_rising``
constraints, the larger of rise and fall. They are scalars, written at the
0 ps transition that the ports have without a driver, which is also what
the block sees here, so no slew or clock slew index is involved. In the
block the setup figure is the capturing edge less the port's arrival and
its setup slack, and the hold figure is the port's arrival less its hold
slack and the edge. The port's arrival is the input delay of the
constraints plus the clock arrival at their reference register, the
register nearest the mean clock arrival, which the constraints pick when
they are read (``g_lane[1].u_lane/g_entry[0].stored[222]``, 217.5 ps late
at SS). The script reads the constraints after the SPEF so that the pick
rests on the extracted timing, although the figures do not depend on it.
In the terms of the constraints, the largest input delay that a port could
take is the capturing edge less its setup figure and the reference
arrival.

An output's figures are the latest and earliest arrival at the port after
the launching edge. The model's figure is its ``rising_edge`` arc read at
the 10 fF that the constraints put on every output, interpolated linearly
between the 5.76 and 11.52 fF points of the load axis. The model holds one
table for each output edge, so its earliest arrival is read from the same
table. The clock rows compare the model's ``min_clock_tree_path`` and
``max_clock_tree_path`` (``cell_rise``) with the earliest and latest
arrival of the rising edge at a register clock pin, as
``report_clock_latency`` gives them. The worst over a group is the largest
figure, except for the earliest arrival at an output. The difference is
the block's figure less the model's.

Slow corner
-----------

===========================  ======  ===========================  =====  ============================================================  ======
Ports, check                 Model   Worst in model               Block  Worst in block                                                Diff.
===========================  ======  ===========================  =====  ============================================================  ======
``fail_*`` setup             39.6    ``fail_data[159]``           31.3   ``fail_data[5]``                                              -8.2
``fail_*`` hold              122.9   ``fail_first``               160.6  ``fail_first``                                                +37.7
``sweep_*`` setup            -22.3   ``sweep_block[0]``           -18.4  ``sweep_block[12]``                                           +3.9
``sweep_*`` hold             94.2    ``sweep_valid``              146.3  ``sweep_valid``                                               +52.0
``rec_ready`` setup          72.2    ``rec_ready``                161.2  ``rec_ready``                                                 +89.0
``rec_ready`` hold           92.0    ``rec_ready``                161.7  ``rec_ready``                                                 +69.8
``s_axi_*`` in, setup        90.0    ``s_axi_awvalid``            225.7  ``s_axi_awvalid``                                             +135.7
``s_axi_*`` in, hold         178.8   ``s_axi_bready``             206.9  ``s_axi_bready``                                              +28.1
``scan_in`` setup, axi_aclk  -140.9  ``scan_in[0]``               -19.9  ``scan_in[0]``                                                +121.0
``scan_in`` setup, clk       37.2    ``scan_in[1]``               22.9   ``scan_in[15]``                                               -14.3
``scan_in`` hold, axi_aclk   176.1   ``scan_in[0]``               146.7  ``scan_in[0]``                                                -29.4
``scan_in`` hold, clk        138.1   ``scan_in[4]``               171.3  ``scan_in[4]``                                                +33.2
``rec_*`` out, max           274.4   ``rec_valid``                388.0  ``rec_data[9]``                                               +113.6
``rec_*`` out, min           259.3   ``rec_data[52]``             289.9  ``rec_data[32]``                                              +30.6
``page_count_*`` max         294.4   ``page_count_step[0]``       527.5  ``page_count_step[6]``                                        +233.1
``page_count_*`` min         259.9   ``page_count_page_type[1]``  322.8  ``page_count_value[4]``                                       +62.9
``s_axi_*`` out, max         348.4   ``s_axi_bresp[1]``           450.1  ``s_axi_rdata[11]``                                           +101.6
``s_axi_*`` out, min         331.8   ``s_axi_rdata[2]``           323.9  ``s_axi_rdata[31]``                                           -7.9
``scan_out`` max, axi_aclk   317.6   ``scan_out[0]``              512.2  ``scan_out[0]``                                               +194.6
``scan_out`` max, clk        279.3   ``scan_out[8]``              501.8  ``scan_out[13]``                                              +222.5
``scan_out`` min, axi_aclk   316.9   ``scan_out[0]``              443.0  ``scan_out[0]``                                               +126.1
``scan_out`` min, clk        237.7   ``scan_out[1]``              294.6  ``scan_out[1]``                                               +57.0
``clk`` tree min             125.4   clock port                   158.4  ``g_lane[0].u_lane/g_sector[99].first_layer[2]$_DFF_P_/CLK``  +33.0
``clk`` tree max             158.2   clock port                   256.9  ``u_solver/bitmap[2].free[10]$_SDFF_PP1_/CLK``                +98.6
``axi_aclk`` tree min        212.1   clock port                   213.7  ``u_axi_reset/rst$_DFF_P_/CLK``                               +1.6
``axi_aclk`` tree max        220.5   clock port                   252.7  ``u_axi_registers/wdata[26]$_DFFE_PP_/CLK``                   +32.2
===========================  ======  ===========================  =====  ============================================================  ======

Fast corner
-----------

===========================  =====  ===========================  =====  ============================================================  ======
Ports, check                 Model  Worst in model               Block  Worst in block                                                Diff.
===========================  =====  ===========================  =====  ============================================================  ======
``fail_*`` setup             -0.4   ``fail_data[130]``           -10.8  ``fail_data[5]``                                              -10.4
``fail_*`` hold              87.7   ``fail_first``               123.2  ``fail_data[234]``                                            +35.5
``sweep_*`` setup            -31.3  ``sweep_block[0]``           -26.9  ``sweep_block[12]``                                           +4.3
``sweep_*`` hold             72.6   ``sweep_valid``              121.1  ``sweep_step[2]``                                             +48.5
``rec_ready`` setup          27.2   ``rec_ready``                77.8   ``rec_ready``                                                 +50.6
``rec_ready`` hold           68.3   ``rec_ready``                123.6  ``rec_ready``                                                 +55.3
``s_axi_*`` in, setup        41.7   ``s_axi_awvalid``            141.0  ``s_axi_awvalid``                                             +99.3
``s_axi_*`` in, hold         111.9  ``s_axi_bready``             134.5  ``s_axi_bready``                                              +22.6
``scan_in`` setup, axi_aclk  -88.8  ``scan_in[0]``               13.9   ``scan_in[0]``                                                +102.7
``scan_in`` setup, clk       -0.5   ``scan_in[1]``               12.2   ``scan_in[15]``                                               +12.6
``scan_in`` hold, axi_aclk   109.1  ``scan_in[0]``               83.9   ``scan_in[0]``                                                -25.3
``scan_in`` hold, clk        92.3   ``scan_in[4]``               123.5  ``scan_in[4]``                                                +31.2
``rec_*`` out, max           161.7  ``rec_valid``                238.5  ``rec_data[9]``                                               +76.8
``rec_*`` out, min           156.2  ``rec_data[52]``             184.7  ``rec_data[23]``                                              +28.5
``page_count_*`` max         173.3  ``page_count_step[0]``       322.5  ``page_count_step[6]``                                        +149.2
``page_count_*`` min         156.6  ``page_count_page_type[1]``  205.2  ``page_count_valid``                                          +48.7
``s_axi_*`` out, max         198.4  ``s_axi_bresp[1]``           254.6  ``s_axi_rdata[11]``                                           +56.2
``s_axi_*`` out, min         192.2  ``s_axi_rdata[2]``           191.2  ``s_axi_rdata[17]``                                           -1.0
``scan_out`` max, axi_aclk   184.5  ``scan_out[0]``              345.6  ``scan_out[0]``                                               +161.0
``scan_out`` max, clk        165.1  ``scan_out[8]``              346.8  ``scan_out[13]``                                              +181.7
``scan_out`` min, axi_aclk   183.0  ``scan_out[0]``              304.1  ``scan_out[0]``                                               +121.1
``scan_out`` min, clk        143.1  ``scan_out[15]``             197.7  ``scan_out[1]``                                               +54.6
``clk`` tree min             81.8   clock port                   107.4  ``g_lane[0].u_lane/g_sector[99].first_layer[2]$_DFF_P_/CLK``  +25.6
``clk`` tree max             103.2  clock port                   193.5  ``u_solver/bitmap[3].free[55]$_SDFF_PP1_/CLK``                +90.3
``axi_aclk`` tree min        129.3  clock port                   132.1  ``u_axi_reset/rst$_DFF_P_/CLK``                               +2.8
``axi_aclk`` tree max        133.5  clock port                   158.4  ``u_axi_registers/wdata[26]$_DFFE_PP_/CLK``                   +24.9
===========================  =====  ===========================  =====  ============================================================  ======

``scan_en`` is held low by the constraints and ``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]`` drive nothing, so these ports are timed on neither
side. The ``scan_in`` ports reach registers of both clocks and have rows
for each.

Causes
------

Every row but ``axi_aclk`` tree min differs by more than 5 ps at both
corners. The block needs more setup than the delivered models give on most
input groups (up to 136 ps more on ``s_axi_*`` at SS) and more hold on
every group but ``scan_in`` to ``axi_aclk``, and its latest output
arrivals are up to 233 ps later. To find the causes, a second model of
each corner was written outside the views step from the same database with
the SPEF read (see Fix). The comparison was repeated with it, once as
above and once with the block's derates and clock uncertainties removed.
The three parts in the table below add up to the difference of the
delivered model. *Wires* is what reading the parasitics changes in the
model, *derate* is what the 5% derate and the clock uncertainty add to the
block, and *rest* is what remains between the two when both are timed
alike.

===========================  ========  =========  =======  ========  =========  =======
Ports, check                 SS wires  SS derate  SS rest  FF wires  FF derate  FF rest
===========================  ========  =========  =======  ========  =========  =======
``fail_*`` setup             -56.8     +48.6      0.0      -52.1     +41.7      0.0
``fail_*`` hold              +13.1     +24.6      0.0      +13.8     +21.7      0.0
``sweep_*`` setup            -41.1     +45.0      0.0      -35.2     +39.5      0.0
``sweep_*`` hold             +27.7     +24.3      0.0      +29.2     +19.3      0.0
``rec_ready`` setup          +35.8     +53.2      0.0      +6.2      +44.4      0.0
``rec_ready`` hold           +46.5     +23.3      0.0      +36.4     +18.9      0.0
``s_axi_*`` in, setup        +66.1     +69.6      0.0      +41.4     +57.9      0.0
``s_axi_*`` in, hold         +3.5      +24.6      0.0      +3.7      +18.9      0.0
``scan_in`` setup, axi_aclk  +63.4     +57.6      0.0      +51.3     +51.4      0.0
``scan_in`` setup, clk       -61.4     +47.1      0.0      -29.2     +41.8      0.0
``scan_in`` hold, axi_aclk   -57.2     +27.8      0.0      -46.8     +21.5      0.0
``scan_in`` hold, clk        +11.0     +22.2      0.0      +12.8     +18.4      0.0
``rec_*`` out, max           +93.9     +18.5      +1.2     +64.7     +11.3      +0.8
``rec_*`` out, min           +61.2     -15.3      -15.3    +46.7     -9.8       -8.4
``page_count_*`` max         +207.4    +25.1      +0.6     +133.4    +15.4      +0.4
``page_count_*`` min         +65.7     -17.0      +14.2    +52.7     -10.8      +6.8
``s_axi_*`` out, max         +79.4     +21.5      +0.7     +43.6     +12.1      +0.5
``s_axi_*`` out, min         +18.5     -17.1      -9.3     +13.5     -10.1      -4.4
``scan_out`` max, axi_aclk   +76.0     +24.4      +94.2    +74.4     +16.4      +70.2
``scan_out`` max, clk        +100.1    +23.9      +98.5    +106.6    +16.5      +58.6
``scan_out`` min, axi_aclk   +75.3     -23.3      +74.1    +75.3     -16.0      +61.8
``scan_out`` min, clk        +81.5     -15.5      -9.0     +70.2     -10.4      -5.2
``clk`` tree min             +41.3     -8.3       0.0      +31.3     -5.7       0.0
``clk`` tree max             +86.4     +12.2      0.0      +81.1     +9.2       0.0
``axi_aclk`` tree min        +12.8     -11.2      0.0      +9.8      -7.0       0.0
``axi_aclk`` tree max        +20.2     +12.0      0.0      +17.4     +7.5       0.0
===========================  ========  =========  =======  ========  =========  =======

**Wires missing from the models.** The views step extracts the
parasitics and writes the SPEF, but does not read it back, so
``write_timing_model`` times the block with pin capacitances only. A model
written in a session without parasitics equals both delivered models
apart from the library name, and the delivered ports carry bare pin
capacitances (``fail_first`` 0.5199 fF, against 0.9295 fF with the SPEF).
This moves every row, by up to 207 ps at SS on ``page_count_*``. Because
the wires slow the capturing clock as well as the data, the input figures
move either way. On ``fail_*`` setup the wires delay the capturing clock
more than the short input path, so a model with wires asks for 57 ps less
setup than the delivered one, which errs to the safe side there by
chance. The clock tree paths are 86 ps (SS) and 81 ps (FF) short at the
latest ``clk`` sink.

**Derate and clock uncertainty.** The model is written with the derates
set aside and carries no uncertainty, while the block's figures include
both. Setup figures gain the setup uncertainty (30 ps on ``clk``, 40 ps on
``axi_aclk``) and 10 to 30 ps of derate, and hold figures 10 ps and 8 to
18 ps. Output arrivals and clock tree paths move by 5% of their value,
later for the latest and earlier for the earliest.

**Port wire outside the load axis.** With wires and without derate and
uncertainty on both sides, every input and clock tree figure agrees to 0.1
ps at both corners, and the latest arrivals of the output groups other
than ``scan_out`` agree to 1.2 ps, so the interpolation along the load
axis costs about 1 ps at most. The model's output table is indexed by the
whole capacitance of the port net, but a chip indexes it with its own
load, so the wire inside the block between the output buffer and the pin
is lost. Fourteen of the 16 ``scan_out`` nets carry 14.6 to 46.2 fF of
wire inside the block. ``scan_out_driver_0`` drives 42.0 fF and the wire
to ``scan_out[0]`` alone takes 145 ps at SS, so ``scan_out`` arrives 94 to
99 ps (SS) and 59 to 70 ps (FF) later in the block than in a model with
wires. The same happens, less, on single ports of the other groups
(``page_count_value[4]`` with 11.8 fF of wire, +37.8 ps at SS).

**One delay table for each output edge.** The model keeps only the
latest arrival of each output edge and no table for the earliest, so its
earliest arrival is the later of the two figures. The block's earliest
arrivals are 4 to 15 ps earlier than the model's on ``rec_*``,
``s_axi_*`` and ``scan_out`` (``clk``). On ``page_count_*`` the port wire
of ``page_count_value[4]`` outweighs it.

Clock insertion against the clock check
----------------------------------------

The models have ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
on ``clk`` and ``axi_aclk``, positive unate with a rise and a fall value
and no load or slew axis. They give no mean, so the mean arrival that the
port budgets count from (232.5 ps on ``clk`` at SS) cannot be read from
them. The table takes the model's rising figures step by step to those of
the clock check in ``route-4``. Each step was timed on the same database
and SPEF, and the last column equals the clock check to the last digit.

===================  =====  =====  =============  ===========  ===========
Clock, sink          Model  Wires  Late analysis  Late derate  Port driver
===================  =====  =====  =============  ===========  ===========
SS ``clk`` min       125.4  166.7  178.2          187.1        202.8
SS ``clk`` max       158.2  244.6  244.6          256.9        272.5
SS ``axi_aclk`` min  212.1  225.0  232.2          243.8        250.5
SS ``axi_aclk`` max  220.5  240.6  240.6          252.7        259.4
FF ``clk`` min       81.8   113.1  119.6          125.6        133.0
FF ``clk`` max       103.2  184.3  184.3          193.5        200.9
FF ``axi_aclk`` min  129.3  139.0  142.9          150.0        153.1
FF ``axi_aclk`` max  133.5  150.9  150.9          158.4        161.5
===================  =====  =====  =============  ===========  ===========

*Wires* is the model with the parasitics read. *Late analysis* takes the
latest arrival at each sink, as the clock check does, where the model
takes the earliest arrival for its minimum. The maximum is a late arrival
already, so its figure does not change there. Even without derate the late
arrival at the earliest ``clk`` sink
(``g_lane[0].u_lane/g_sector[99].first_layer[2]``) is 11.5 ps later at SS,
because the late analysis loads each net with the larger Liberty pin
capacitances (1.98 against 2.57 fF on the ``clk`` port net, 3.51 against
4.44 fF behind the sink's clock gate). *Late derate* adds the 5%. *Port
driver* is the ``BUFx2_ASAP7_75t_R`` that the constraints put on every
input and that the model leaves to the chip. It adds 15.6 ps on ``clk``
and 6.7 ps on ``axi_aclk`` at SS, 7.4 and 3.1 ps at FF. *Integration notes
for the defect screening engine* (Clocks) then told the chip team to
balance its tree to the model's insertion, whose latest figure is 86 ps
short of the block's own at SS. They now give the clock check's arrivals
for each corner instead.

Fix
---

The views step should read the SPEF that it writes before it writes the
timing model. Note that a model written right after ``read_spef`` with the
constraints as they are counts the 10 fF output load twice, once in its
arrival and once along its load axis (27.7 ps at SS and 12.8 ps at FF on
``rec_data[9]``). Once the SPEF nets have been timed with the port load,
the load stays in the delay calculation, and neither the model writer's
own removal of it nor a later ``set_load 0`` takes it out (the port net
still reports 10.27 fF). Reading the constraints without ``set_load``, as
without ``set_driving_cell``, avoids this. The models behind the *rest*
column were written that way.

After the fix
-------------

``scripts/views.tcl`` now reads the constraints without ``set_load`` and
reads back the SPEF that it writes before it writes the model. It was run
for both corners on the final database of ``route-4`` into a scratch
views directory, and ``make model-compare`` then compared the new models
with the block (10 min for the views and both comparisons at two threads).

===========================  ======  ======  ======  ======  ======  ======
Ports, check                 SS      SS      SS      FF      FF      FF
                             model   block   diff.   model   block   diff.
===========================  ======  ======  ======  ======  ======  ======
``fail_*`` setup             -17.2   31.3    +48.6   -52.4   -10.8   +41.7
``fail_*`` hold              136.0   160.6   +24.6   101.5   123.2   +21.7
``sweep_*`` setup            -63.4   -18.4   +45.0   -66.4   -26.9   +39.5
``sweep_*`` hold             121.9   146.3   +24.3   101.8   121.1   +19.3
``rec_ready`` setup          107.9   161.2   +53.2   33.4    77.8    +44.4
``rec_ready`` hold           138.4   161.7   +23.3   104.6   123.6   +18.9
``s_axi_*`` in setup         156.1   225.7   +69.6   83.1    141.0   +57.9
``s_axi_*`` in hold          182.3   206.9   +24.6   115.6   134.5   +18.9
``scan_in`` setup, axi_aclk  -77.5   -19.9   +57.6   -37.6   13.9    +51.4
``scan_in`` setup, clk       -24.3   22.9    +47.1   -29.6   12.2    +41.8
``scan_in`` hold, axi_aclk   118.9   146.7   +27.8   62.4    83.9    +21.5
``scan_in`` hold, clk        149.1   171.3   +22.2   105.1   123.5   +18.4
``rec_*`` out max            368.3   388.0   +19.7   226.4   238.5   +12.1
``rec_*`` out min            320.5   289.9   -30.6   202.9   184.7   -18.2
``page_count_*`` max         501.8   527.5   +25.7   306.7   322.5   +15.8
``page_count_*`` min         325.5   322.8   -2.8    209.2   205.2   -4.0
``s_axi_*`` out max          427.9   450.1   +22.2   241.9   254.6   +12.6
``s_axi_*`` out min          350.3   323.9   -26.4   205.7   191.2   -14.5
``scan_out`` max, axi_aclk   393.6   512.2   +118.6  258.9   345.6   +86.6
``scan_out`` max, clk        379.4   501.8   +122.4  271.6   346.8   +75.1
``scan_out`` min, axi_aclk   392.2   443.0   +50.8   258.3   304.1   +45.8
``scan_out`` min, clk        319.2   294.6   -24.5   213.3   197.7   -15.6
``clk`` tree min             166.7   158.4   -8.3    113.1   107.4   -5.7
``clk`` tree max             244.6   256.9   +12.2   184.3   193.5   +9.2
``axi_aclk`` tree min        225.0   213.7   -11.2   139.0   132.1   -7.0
``axi_aclk`` tree max        240.6   252.7   +12.0   150.9   158.4   +7.5
===========================  ======  ======  ======  ======  ======  ======

Every difference of the inputs and the clock trees is now exactly the
*derate* column above, the 5% derate and the clock uncertainty that the
block's own figures carry and that a chip applies with its own
constraints. The outputs differ by that part plus the *rest* column: the
port wire inside the block on ``scan_out`` (75 to 122 ps later in the
block) and the missing table for the earliest arrival (up to 15 ps). A
chip that reads the model must therefore add its own uncertainty and
derate, and allow for the ``scan_out`` wire, which matters only at the
10 ns shift period.

Not checked
-----------

* The reset inputs and the shift mode were not compared.
* Only the rising clock tree figures were compared. The falling ones are
  printed (SS ``clk`` 134.9 and 170.3 ps, FF ``clk`` 82.2 and 104.8 ps).
* The model's constraints are scalars at a 0 ps input transition, so a
  real driver's slew is not in the model at all. Loads other than 10 fF
  were not tried.
* The model was not read into a chip-level timing session. Its figures
  were read from the Liberty text by the script.
* The tables give the worst port of each group. Single ports can differ
  more, and the script prints the widest of each row.
