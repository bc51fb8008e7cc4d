route-5: make signoff of the head commit
========================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=8`` ran once in a clean clone of
commit 88ed8a4, from the RTL through synthesis, the flow, the ECO round and
the views to the signoff command and the own checks. Against ``route-4``
the commit adds the die area goal of the locked limits, the abstract with
the reserved M7 tracks open and its read-back check (``lef_tracks``, now one
of the own checks), and comments and documents. No input of the flow's
stages changed, and every database from synthesis to the routed one has the
same checksum as in ``route-4`` (``5_2_route`` c7faccc86a18fa9330fa). The
fourth attempt at the trunk rule was judged on the trunk route alone
(``trunk-alone-1``) and was not taken into this run.

The run took 252 minutes. The trunk route of ``trunk-alone-1`` and a CI run
shared the machine during placement and the clock tree, and views and
timing model sessions at two threads during the detailed route, which took
84 minutes against 76 in ``route-4``.

Flow
----

=========================== ========= =====================================
Stage                       Time      Result
=========================== ========= =====================================
Synthesis                   5 min 01  62,332 cells
Floorplan and grid          3 min 20  --
Placement (3_1 to 3_5)      20 min 10 16 chains, 13,930 scan flops
Clock tree with repair      19 min 44 --
Global route with repair    23 min 22 overflow 0
Detailed route, 12 threads  84 min 04 0 violations, peak 29.3 GB
Final report and GDS        8 min 00  --
ECO round, 12 threads       40 min    11 cells added, 6 resized, 39 nets
                                      changed, 0 violations, peak 31.6 GB
ECO final report and GDS    7 min 05  --
Views, both corners         2 min 19  --
Signoff command and own     29 min    see below
checks
=========================== ========= =====================================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS defect_screen: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   goals           die_area_um2 34501 (at least 34500), 34501 (at most 34501)
   slew/func/SS    0 pins over; worst g_lane[0].u_lane/place7010/A 0.2972 ns (at most 0.32)
   drop/VDD        1.6983 % (at most 2), 11.9 mV at u_solver/table_memory/memory (197.996, 18.048)
   drop/VSS        1.5786 % (at most 2), 11.1 mV at u_solver/table_memory/memory (197.996, 17.664)
   slew/func/TT    50.598 ps (at most 60), g_lane[0].u_lane/g_entry[2].stored[86]$_DFF_P_/CLK; 0 of 13930 pins over
   figures: setup_slack_ns=0.004434 hold_slack_ns=0.004946 power_mw=83.353 cell_area_um2=11033 die_area_um2=34501
   signoff.sh: 1 failed: rule_check

Power and IR drop are estimates, because the macros are abstract SRAM
models. The lock check has nothing to compare in a clone that stands alone,
so it is not applicable there. Run in the project's own checkout after the
run, ``signoff run --only lock`` passed (2 of 2 items). Every figure equals
that of ``route-4``, so ``runs/signoff.csv`` was not written again.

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
Rule check, trunks off M6/M7    1,441 pieces, 5,120 pin-access stubs    fail
                                apart
Rule check, reserved M7 tracks  0                                       pass
Rule check, padding             0 of 23,305 listed cells                pass
Abstract, reserved M7 tracks    794 of 794 free over the die height     pass
Scan flush                      16 chains, 13,930 scan flops            pass
SLVT share                      9,539 of 75,345 cells, 12.66%           pass
Utilization                     58.71% (51.95% at floorplan start)      --
Four-state reset check          431 clk cycles, no unknown control      pass
                                output
Reset check from random starts  16 seeds, 6,405 cycle pairs agree       pass
=============================== ======================================= ======

Outcome
-------

One ``make signoff`` of the head commit reaches GDS, the ECO round, the
views and a full verdict in both modes. The signoff command passes, with
the die area goal, and every own check passes but the rule check for trunk
layers. The rule check gives the same figures as in ``route-4``:

.. code-block:: text

   rule_check: trunk segments off M6 and M7: 1441 (pin-access stubs, not counted: 5120)
     1441 away from the pins on 228 nets, 5120 pin-access stubs on 234 nets
     length by layer: M2 152.582 um, M3 387.475 um, M4 254.718 um, M5 160.570 um
     segment clknet_1_1_0_clk_buffered M5 (113.568 44.304) (113.592 53.340) length 9.012
     segment clknet_5_10_0_clk_buffered_regs M4 (2.976 131.280) (10.872 131.304) length 7.872
   rule_check: block shapes on reserved M7 tracks: 0
   rule_check: listed cells without padding: 0

Four attempts have now missed the trunk rule, and ``signoff/pending``
names them with this figure. The design is therefore not signed off.

The views of this run were written by the views step of commit 88ed8a4,
whose timing models lack the wire parasitics (``model-compare-1``). The
views step was fixed after the run started, so these views must be
written again before hand-off. What was not run: the drc check judged a
sample of the die's windows, as it does by default.
