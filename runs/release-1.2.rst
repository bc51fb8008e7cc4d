release-1.2: make signoff of the mended RTL
===========================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=8 SIGNOFF_RECORD=1`` ran once in
a clean clone, from the RTL through synthesis, placement, the clock tree
with the branch buffers moved to their leaves, the global route, the trunk
passes, the detailed route with the corner squares held, the ECO round, the
corner edits by rule and the views to the signoff command and the own
checks. It passed: ``SIGNOFF PASS`` with 28 checks and the die area goal,
and every own check, the trunk rule check included.

The clone was made at commit 790344a at 14:22 and fast-forwarded to commit
9f7052b at 14:49, during placement. 9f7052b changes ``flow/eco.tcl`` alone
(run ``route-12``), which the build first reads in the ECO round after 17:51,
so every stage ran on the files of 9f7052b. Its RTL carries the three mends
of run ``bench-2``.

Flow
----

``make signoff`` took 5 h 14 min (14:22 to 19:36 by the clock of the
machine), with 12 threads for the flow and 8 for the signoff command. A CI
run of 9f7052b and, until 16:06, the stopped rerun of ``route-12`` at 3
threads ran beside it. The stage times are read from the files' times.

=========================== ========= =======================================
Stage                       Time      Result
=========================== ========= =======================================
Synthesis to placement      30 min    62,183 cells; 16 chains, 13,948 scan
                                      flops
Clock tree                  35 min    26 branch buffers moved; 12,087 hold
                                      buffers
Global route with repair    22 min    overflow 0; clk skew 58.1 ps at SS and
                                      54.0 ps at FF; setup +4.3 ps, hold
                                      +7.2 ps; 74,379 cells, 12,421 hold
                                      buffers
Trunk passes, 12 threads    49 min    rule check PASS, 0 trunk pieces
Detailed route, 12 threads  69 min    0 violations, 31.8 GB peak
Final report, ECO round     58 min    12 added, 2 resized, 28 nets routed
                                      again, 0 violations; 1 slew driver
                                      sized
Corner edits, report, GDS   14 min    1 place mended on M2
Views, signoff command and  37 min    see below
own checks
=========================== ========= =======================================

The ECO round ended with these lines, so no second round ran::

    eco: sized scan_out_driver_10 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L for the slew at scan_out_driver_10/Y (87.4 ps from the limit less 5%)
    eco: after, slow: worst setup 11.29 ps, worst hold 13.73 ps
    eco: after, fast: worst setup 158.06 ps, worst hold 5.19 ps
    eco: after: setup TNS 0.00 ps, 0 slew and 0 capacitance violations
    eco: 12 cells added, 2 resized, 28 nets routed again, 0 router violations

    trunk_corner_edits: clknet_leaf_112_clk_buffered and g_lane\[0\].u_lane/_08683_ on M2 mended, g_lane\[0\].u_lane/_08683_ extended (width)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS defect_screen: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff.sh: every check passed

Setup +11.294 ps (func, SS) from ``u_update_queue/head_step[7]`` to
``g_slice[3].u_slice/write_flags[0]``, +5,527.5 ps (shift, SS); hold
+5.193 ps (FF) on a scan path in ``g_lane[0]``. Slew 0 pins over (worst
297.4 ps against 320), clock pin slew 49.0 ps at TT, port skew 21.8 ps
(limit 50). IR drop 1.6999% on ``VDD`` and 1.5804% on ``VSS`` (11.9 and
11.1 mV, at the remap register file), 83.02 mW on the workload, 423,206 um
of wire, 0 router violations, LVS 7 of 7 items, drc 3 of 3 in 72 of the 357
windows (52,917 markers of stock rules not judged). [frozen] against
``5_1_grt.odb`` passed 4 of 4 items with the ECO round's 12 added and 2
resized cells and 0 moved. Bench 16 of 16, coverage 99.5% of lines and
97.8% of branches, mutants 30 of 30 and 20 of 20. Power and IR drop rest on
the abstract SRAM models and are estimates, and LVS and DRC took the macros
as black boxes. ``runs/signoff.csv`` was written by this run.

Own checks
----------

=============================== ======================================= ======
Check                           Figure                                  Result
=============================== ======================================= ======
Clock, SS (func and shift)      clk 209.0 / 233.4 / 259.4 ps,           pass
                                skew 50.4 ps; axi_aclk 253.7 / 255.6 /
                                258.9 ps, skew 5.2 ps
Clock, FF (func and shift)      clk 138.0 / 158.1 / 182.2 ps,           pass
                                skew 44.2 ps; axi_aclk 155.2 / 157.0 /
                                159.8 ps, skew 4.6 ps
Rule check, trunks off M6/M7    0 pieces (8,020 pin-access stubs)       pass
Rule check, reserved M7 tracks  0                                       pass
Rule check, padding             0 of 23,392 listed cells                pass
Abstract, reserved M7 tracks    794 of 794 free                         pass
Scan flush                      16 chains, 13,948 scan flops            pass
SLVT share                      8,603 of 74,382 cells, 11.57%           pass
Utilization                     58.43% (51.85% at floorplan start)      --
Four-state reset check          431 clk cycles, no unknown control      pass
                                output
Reset check from random starts  16 seeds agree                          pass
=============================== ======================================= ======

The clock figures are min / mean / max insertion over 13,798 registers and
10 macro clock pins of ``clk`` and 150 registers of ``axi_aclk``.

Against release 1.1
-------------------

========================== ========================== ==========================
Figure                     release-1.1 (fc2ae1c)      release-1.2 (9f7052b)
========================== ========================== ==========================
Setup, func, SS            +11.88 ps                  +11.29 ps
Setup, shift, SS           +5,468 ps                  +5,528 ps
Hold, func, FF             +5.04 ps                   +5.19 ps
clk at SS                  203.9 / 233.1 / 276.1 ps,  209.0 / 233.4 / 259.4 ps,
                           skew 72.1 ps               skew 50.4 ps
clk at FF                  134.0 / 159.6 / 203.7 ps,  138.0 / 158.1 / 182.2 ps,
                           skew 69.7 ps               skew 44.2 ps
axi_aclk at SS             252.0 / 256.7 / 260.8 ps,  253.7 / 255.6 / 258.9 ps,
                           skew 8.8 ps                skew 5.2 ps
axi_aclk at FF             153.9 / 157.9 / 162.2 ps,  155.2 / 157.0 / 159.8 ps,
                           skew 8.3 ps                skew 4.6 ps
Clock pin slew at TT       50.7 ps                    49.0 ps
IR drop VDD / VSS          1.6984 / 1.5787 %          1.6999 / 1.5804 %
Power, workload            83.35 mW                   83.02 mW
Synthesized cells          62,332                     62,183
Placed standard cells      75,260                     74,382
Hold buffers               13,403                     12,432
SLVT share                 12.68%                     11.57%
Wire                       428,821 um                 423,206 um
Scan flops                 13,930                     13,948
Corner repair and edits    2 rounds (about 70 min),   none; 1 place mended by
                           3 edits by coordinates     rule
make signoff               6 h 37 min                 5 h 14 min
========================== ========================== ==========================

The clk skew at SS fell from 72.1 to 50.4 ps, because the branch buffers
now stand at their leaves (run ``cts-3``), and the hold repair needs 971
fewer buffers. The hold buffer count is the global route's 12,421 and the
ECO round's 11.

Timing models
-------------

``make model-compare NUM_CORES=1`` ran on this build after ``make
signoff`` and took about 16 min. Each corner has 26 rows, and all 26 differ by
more than 5 ps at some port, for the causes given in the integration notes.
``doc/integration.rst`` has the new table. Examples (model, block,
difference, ps, at SS):

=========================== ========================= =========================
Row                         release-1.1               release-1.2
=========================== ========================= =========================
``fail_*`` setup            -14.2, 34.2, +48.4        27.7, 79.1, +51.4
``s_axi_*`` in setup        166.0, 236.3, +70.3       118.4, 185.6, +67.2
``page_count_*`` max        497.9, 523.7, +25.8       448.6, 472.4, +23.7
``scan_out`` max, clk       379.5, 501.9, +122.4      425.1, 538.8, +113.7
``clk`` tree max            247.8, 260.2, +12.4       232.0, 243.6, +11.6
=========================== ========================= =========================

Not run
-------

``signoff run --release`` and drc draws with other seeds did not run on
this build.
