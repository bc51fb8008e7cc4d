route-4: make signoff from a clean checkout
===========================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=8`` ran once in a clean clone of
commit c196ad7, from the RTL through synthesis, the flow, the ECO round and
the views to the signoff command and the own checks. Unlike ``route-3``,
which was built in steps across three commits, this is one run of one
commit. It took 232 minutes. A floorplan check at 3 threads shared the
machine during synthesis and placement, and a rule check at one thread
during the ECO round.

Every figure below equals that of ``route-3`` to the last printed digit.
The detailed router gave the same violations by iteration (25,534, 3,332,
2,566, then 0), the ECO round made the same 11 additions and 6 resizes,
and the layout picture is the same file.

Flow
----

=========================== ========= =====================================
Stage                       Time      Result
=========================== ========= =====================================
Synthesis                   4 min 58  62,332 cells
Floorplan and grid          3 min 49  --
Placement (3_1 to 3_5)      17 min 42 16 chains, 13,930 scan flops
Clock tree with repair      16 min 22 --
Global route with repair    22 min 38 overflow 0
Detailed route, 12 threads  76 min 25 0 violations, peak 28.8 GB
Final report and GDS        7 min 15  --
ECO round, 12 threads       38 min    11 cells added, 6 resized, 39 nets
                                      routed again, 0 violations, peak
                                      31.6 GB
ECO final report and GDS    7 min 10  --
Views, both corners         2 min 17  --
Signoff command and own     26 min    see below
checks
=========================== ========= =====================================

The detailed route took 76 minutes of wall time for 12 h 39 min of CPU
time, against 55 minutes at 10 threads in ``route-3`` for the same
iterations. The stage times of this run are the ones to plan with.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS defect_screen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slew/func/SS    0 pins over; worst g_lane[0].u_lane/place7010/A 0.2972 ns (at most 0.32)
   drop/VDD        1.6983 % (at most 2), 11.9 mV at u_solver/table_memory/memory (197.996, 18.048)
   drop/VSS        1.5786 % (at most 2), 11.1 mV at u_solver/table_memory/memory (197.996, 17.664)
   slew/func/TT    50.598 ps (at most 60), g_lane[0].u_lane/g_entry[2].stored[86]$_DFF_P_/CLK; 0 of 13930 pins over
   figures: setup_slack_ns=0.004434 hold_slack_ns=0.004946 power_mw=83.353 cell_area_um2=11033
   signoff.sh: 1 failed: rule_check

Power and IR drop are estimates, because the macros are abstract SRAM
models. ``runs/signoff.csv`` was recorded from this layout with
``signoff run --record`` after the run.

Own checks
----------

=============================== ======================================= ======
Check                           Figure                                  Result
=============================== ======================================= ======
Clock, SS (func and shift)      clk 202.8 / 232.5 / 272.5 ps,           pass
                                skew 69.7 ps; axi_aclk 250.5 / 255.1 /
                                259.4 ps, skew 8.8 ps
Clock, FF (func and shift)      clk 133.0 / 159.3 / 200.9 ps,           pass
                                skew 67.9 ps; axi_aclk 153.1 / 156.9 /
                                161.5 ps, skew 8.4 ps
Rule check, trunks off M6/M7    1,441 pieces (1,429 before the ECO      fail
                                round), 5,120 pin-access stubs apart
Rule check, reserved M7 tracks  0                                       pass
Rule check, padding             0 of 23,305 listed cells                pass
Scan flush                      16 chains, 13,930 scan flops            pass
SLVT share                      9,539 of 75,345 cells, 12.66%           pass
Utilization                     58.71% (51.95% at floorplan start)      --
Four-state reset check          431 clk cycles, no unknown control      pass
Reset check from random starts  16 seeds, 6,405 cycle pairs agree       pass
=============================== ======================================= ======

The trunk count of the routed database before the ECO round is the same
1,429 as in ``route-3``. Its longest pieces are M4 runs along
y = 131.3 um on clknet_5_10_0_clk_buffered_regs (7.9, 4.2 and 4.1 um) and
clknet_5_31_0_clk_buffered_regs (6.1 um), under the M6 strap pair at
y = 131.19 to 131.87 um. 1,128 pieces are shorter than 0.6 um and lie
beside pins.

Outcome
-------

One ``make signoff`` from a clean checkout reaches GDS, the views and a
full verdict in both modes, and the signoff command passes. The run fails
only on the project's rule check for trunk layers, which three attempts
have missed (``route-1`` and ``route-2``: the clock layer range, with and
without a fresh global route after repair; ``route-3``: the guide lift).
The design is therefore not signed off, and the miss stands in
``signoff/pending``.

The shared scan chain tracer of the next commit was run against this
layout: ``make scan-flush`` passed and ``make scan-break`` failed on its
broken chain as it must. What was not run: the drc check judged 72 of the
die's 357 windows, as it does by default.
