release-1.3: make signoff of the step-order mend
================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=8 SIGNOFF_RECORD=1`` ran once in
a clean clone with the log slice of e424e8d, which takes an update behind
the scan pointer only when the plane's next scan must report it (run
``bench-3``). The flow is that of release 1.2. It passed: ``SIGNOFF PASS``
with 28 checks and the die area goal, and every own check, the trunk rule
check included.

The clone was made at commit e424e8d at 20:50 and fast-forwarded to commit
43cff13 at 21:19, during the clock tree stage. The commits between change
``tb/`` and ``doc/`` alone, which no layout stage reads, so the layout was
built from the files of 43cff13 and the signoff command ran its bench.

Flow
----

``make signoff`` took 5 h 14 min (20:50 to 02:05 by the clock of the
machine), with 12 threads for the flow and 8 for the signoff command. A CI
run of e8894bf and short Verilator runs ran beside it until 21:39. The
stage times are read from the files' times.

=========================== ========= =======================================
Stage                       Time      Result
=========================== ========= =======================================
Synthesis to placement      26 min    61,842 cells; 16 chains, 13,948 scan
                                      flops
Clock tree                  45 min    clk skew 71.9 ps at SS, setup +17.7
                                      ps, hold +7.8 ps; 12,623 hold buffers
Global route with repair    18 min    overflow 0; clk skew 57.4 ps at SS and
                                      53.7 ps at FF; setup +8.7 ps, hold
                                      +7.5 ps; 74,557 cells, 12,983 hold
                                      buffers
Trunk passes, 12 threads    47 min    rule check PASS, 0 trunk pieces
Detailed route, 12 threads  74 min    0 violations, 29.9 GB peak
Final report, ECO round     53 min    9 hold buffers added, 3 resized, 26
                                      nets routed again, 0 violations; 1
                                      slew driver sized; 32.4 GB peak
Corner edits, report, GDS   12 min    0 places to mend
Views, signoff command and  38 min    see below
own checks
=========================== ========= =======================================

The ECO round started from setup +6.43 ps at SS and hold -0.14 ps at FF
on extracted parasitics, and ended with these lines, so no second round
ran::

    eco: sized scan_out_driver_10 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L for the slew at scan_out_driver_10/Y (85.9 ps from the limit less 5%)
    eco: after, slow: worst setup 10.79 ps, worst hold 18.89 ps
    eco: after, fast: worst setup 177.39 ps, worst hold 5.02 ps
    eco: after: setup TNS 0.00 ps, 0 slew and 0 capacitance violations
    eco: 9 cells added, 3 resized, 26 nets routed again, 0 router violations

    trunk_corner_edits: 0 signal shapes within corner spacing of a trunk shape, 0 boxes to check

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS defect_screen: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff.sh: every check passed

Setup +10.789 ps (func, SS) from ``g_lane[0].u_lane/s1_match[4]`` to the
enable of a clock gate clone in ``g_lane[0]``, +5,517.9 ps (shift, SS);
hold +5.019 ps (FF) on a scan path in ``g_lane[1]``. Slew 0 pins over
(worst 292.3 ps against 320, at ``scan_out_driver_13``), clock pin slew
48.9 ps at TT, port skew 21.8 ps (limit 50). IR drop 1.699% on ``VDD`` and
1.5793% on ``VSS`` (11.9 and 11.1 mV, at the remap register file), 83.07 mW
on the workload, 424,255 um of wire, 0 router violations, LVS 7 of 7 items,
drc 3 of 3 in 72 of the 357 windows (53,336 markers of 15 stock rules not
judged). [frozen] against ``5_1_grt.odb`` passed 4 of 4 items with the ECO
round's 9 added and 3 resized cells and 0 moved. Bench 16 of 16, coverage
99.5% of lines and 97.8% of branches, mutants 30 of 30 and 20 of 20. Power
and IR drop rest on the abstract SRAM models and are estimates, and LVS and
DRC took the macros as black boxes. ``runs/signoff.csv`` was written by
this run.

Own checks
----------

=============================== ======================================= ======
Check                           Figure                                  Result
=============================== ======================================= ======
Clock, SS (func and shift)      clk 205.3 / 233.4 / 258.8 ps,           pass
                                skew 53.5 ps; axi_aclk 251.9 / 254.1 /
                                257.4 ps, skew 5.4 ps
Clock, FF (func and shift)      clk 133.8 / 158.7 / 182.5 ps,           pass
                                skew 48.7 ps; axi_aclk 154.2 / 156.4 /
                                159.5 ps, skew 5.3 ps
Rule check, trunks off M6/M7    0 pieces (7,923 pin-access stubs)       pass
Rule check, reserved M7 tracks  0                                       pass
Rule check, padding             0 of 23,613 listed cells                pass
Abstract, reserved M7 tracks    794 of 794 free                         pass
Scan flush                      16 chains, 13,948 scan flops            pass
SLVT share                      9,140 of 74,557 cells, 12.26%           pass
Utilization                     58.52% (51.83% at floorplan start)      --
Four-state reset check          431 clk cycles, no unknown control      pass
                                output
Reset check from random starts  16 seeds agree                          pass
=============================== ======================================= ======

The clock figures are min / mean / max insertion over 13,798 registers and
10 macro clock pins of ``clk`` and 150 registers of ``axi_aclk``.

Against release 1.2
-------------------

========================== ========================== ==========================
Figure                     release-1.2 (9f7052b)      release-1.3 (43cff13)
========================== ========================== ==========================
Setup, func, SS            +11.29 ps                  +10.79 ps
Setup, shift, SS           +5,528 ps                  +5,518 ps
Hold, func, FF             +5.19 ps                   +5.02 ps
clk at SS                  209.0 / 233.4 / 259.4 ps,  205.3 / 233.4 / 258.8 ps,
                           skew 50.4 ps               skew 53.5 ps
clk at FF                  138.0 / 158.1 / 182.2 ps,  133.8 / 158.7 / 182.5 ps,
                           skew 44.2 ps               skew 48.7 ps
axi_aclk at SS             253.7 / 255.6 / 258.9 ps,  251.9 / 254.1 / 257.4 ps,
                           skew 5.2 ps                skew 5.4 ps
Clock pin slew at TT       49.0 ps                    48.9 ps
IR drop VDD / VSS          1.6999 / 1.5804 %          1.699 / 1.5793 %
Power, workload            83.02 mW                   83.07 mW
Synthesized cells          62,183                     61,842
Placed standard cells      74,382                     74,557
Hold buffers               12,432                     12,992
SLVT share                 11.57%                     12.26%
Wire                       423,206 um                 424,255 um
Corner places mended       1                          0
make signoff               5 h 14 min                 5 h 14 min
========================== ========================== ==========================

The RTL change is a few gates in each log slice, but synthesis and
placement came out differently, and the hold repair placed 560 more
buffers. The hold buffer count is the global route's 12,983 and the ECO
round's 9.

Timing models
-------------

``make model-compare NUM_CORES=1`` ran on this build after ``make
signoff`` and took 14 min. Each corner has 26 rows, and all 26 differ by
more than 5 ps at some port, for the causes given in the integration notes,
which carry the new table. The differences run from -29.2 to +104.3 ps at
SS (``scan_out`` max, clk) and from -18.3 to +66.4 ps at FF.

Not run
-------

``signoff run --release`` and drc draws with other seeds were not run on
this build.
