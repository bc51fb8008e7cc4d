release-1.1: make signoff of the release commit
===============================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=8 SIGNOFF_RECORD=1`` ran once in
a clean clone of commit fc2ae1c, the release commit, from the RTL through
synthesis, placement, the clock tree with the landing moves, the global
route, the trunk passes, the detailed route with the trunks held, the ECO
round, the corner repair, the corner edits and the views to the signoff
command and the own checks. It passed: ``SIGNOFF PASS`` with 28 checks and
the die area goal, and every own check, the trunk rule check included.
Against ``route-9`` (d5b6c0c) the commit changes only documents and a
picture, so no input of a stage changed.

The databases were compared with those that ``route-6``, ``route-8`` and
``route-9`` built in their reused clone. The MD5 sums of ``1_2_yosys.v``,
``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``,
``6_eco.odb`` and ``6_final.odb`` are equal, and so are the trunk records
(``trunks.records``). The GDS files differ in their bytes only. The build
therefore repeats ``route-9`` from a clean clone, and the edit stage found
each of its three patches exactly once::

    trunk_corners: round 3 would block no new trunk shape, so the repair ends
    trunk_corner_edits: clknet_3_7_0_clk_buffered_regs on M2 at 155.925 127.053 um, patch {rect -23 -9 0 9} now {rect 0 -9 23 9}
    trunk_corner_edits: lane_dropped_count\[7\] on M2 at 155.871 127.089 um, patch {rect 14 -9 23 9} removed
    trunk_corner_edits: g_lane\[0\].u_lane/net7222 on M3 at 101.853 95.535 um, patch {rect -9 14 9 28} now {rect -9 14 9 65}

Flow
----

``make signoff`` took 6 h 37 min (20:05 to 02:42 by the clock of the
machine), with 12 threads for the flow and 8 for the signoff command, and
nothing else running on the machine. The stage times below are read from
the files' times, to the minute.

=========================== ========= =======================================
Stage                       Time      Result
=========================== ========= =======================================
Synthesis to placement      21 min    16 chains, 13,930 scan flops
Clock tree, landing moves   33 min    12,658 hold buffers
Global route with repair    22 min    overflow 0, 75,263 cells, 13,399 hold
                                      buffers
Trunk passes, 12 threads    about 74  rule check PASS, 0 trunk pieces
                            min
Detailed route, 12 threads  71 min    0 violations
Final report, ECO round,    46 min    6 added, 2 resized, 16 nets routed
report                                again, 0 violations
Corner repair, 12 threads   about 70  2 rounds, 100 and 18 nets routed
                            min       again, 0 violations
Corner edits, report, GDS   11 min    3 edits
Views, signoff command and  41 min    see below
own checks
=========================== ========= =======================================

The ECO round ended with these lines::

    eco: after, slow: worst setup 11.85 ps, worst hold 12.54 ps
    eco: after, fast: worst setup 196.89 ps, worst hold 5.05 ps
    eco: 6 cells added, 2 resized, 16 nets routed again, 0 router violations

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS defect_screen: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff.sh: every check passed

The figures are those of ``route-9``: setup +11.875 ps (func, SS), +5,468
ps (shift, SS), hold +5.041 ps (FF), slew 0 pins over (worst 292 ps against
320), clock pin slew 50.7 ps at TT, IR drop 1.6984% on ``VDD`` and 1.5787%
on ``VSS`` (11.9 and 11.1 mV, at the remap register file), 83.35 mW,
428,821 um of wire, 0 router violations, LVS 7 of 7 items, drc 3 of 3 in 72
of the 357 windows (53,888 markers of stock rules not judged). [frozen]
against ``5_1_grt.odb`` passed 4 of 4 items: placement, clock tree, pins
and outline unchanged, with the ECO round's 6 added and 2 resized cells
under ``except`` and 0 moved. Power and IR drop rest on the abstract SRAM
models and are estimates, and LVS and DRC took the macros as black boxes.
``runs/signoff.csv``, written by this run, equals the one that ``route-9``
wrote in its clone.

Own checks
----------

=============================== ======================================= ======
Check                           Figure                                  Result
=============================== ======================================= ======
Clock, SS (func and shift)      clk 203.9 / 233.1 / 276.1 ps,           pass
                                skew 72.1 ps; axi_aclk 252.0 / 256.7 /
                                260.8 ps, skew 8.8 ps
Clock, FF (func and shift)      clk 134.0 / 159.6 / 203.7 ps,           pass
                                skew 69.7 ps; axi_aclk 153.9 / 157.9 /
                                162.2 ps, skew 8.3 ps
Rule check, trunks off M6/M7    0 pieces (7,929 pin-access stubs)       pass
Rule check, reserved M7 tracks  0                                       pass
Rule check, padding             0 of 23,305 listed cells                pass
Abstract, reserved M7 tracks    794 of 794 free                         pass
Scan flush                      16 chains, 13,930 scan flops            pass
SLVT share                      9,545 of 75,260 cells, 12.68%           pass
Utilization                     58.68% (51.95% at floorplan start)      --
Four-state reset check          431 clk cycles, no unknown control      pass
                                output
Reset check from random starts  16 seeds agree                          pass
=============================== ======================================= ======

Against release 1.0
-------------------

========================== ========================== ==========================
Figure                     release-1.0 (8eed32a)      release-1.1 (fc2ae1c)
========================== ========================== ==========================
Setup, func, SS            +4.43 ps                   +11.88 ps
Setup, shift, SS           +5,482 ps                  +5,468 ps
Hold, func, FF             +4.95 ps                   +5.04 ps
clk at SS                  202.8 / 232.5 / 272.5 ps,  203.9 / 233.1 / 276.1 ps,
                           skew 69.7 ps               skew 72.1 ps
clk at FF                  133.0 / 159.3 / 200.9 ps,  134.0 / 159.6 / 203.7 ps,
                           skew 67.9 ps               skew 69.7 ps
axi_aclk at SS             250.5 / 255.1 / 259.4 ps,  252.0 / 256.7 / 260.8 ps,
                           skew 8.8 ps                skew 8.8 ps
axi_aclk at FF             153.1 / 156.9 / 161.5 ps,  153.9 / 157.9 / 162.2 ps,
                           skew 8.4 ps                skew 8.3 ps
IR drop VDD / VSS          1.6983 / 1.5786 %          1.6984 / 1.5787 %
Router violations          0                          0
LVS                        7 of 7                     7 of 7
drc, run's draw            0 (53,610 stock markers)   0 (53,888 stock markers)
[frozen]                   not applicable             4 of 4 (6 added, 2
                                                      resized, 0 moved)
Scan flush                 16 chains, 13,930 flops    16 chains, 13,930 flops
Trunk pieces off M6/M7     1,441                      0
Placed standard cells      75,345                     75,260
Hold buffers               13,479                     13,403
Wire                       427,981 um                 428,821 um
make signoff               failed on the rule check   passed
========================== ========================== ==========================

The clk skew at SS grew by 2.4 ps and leaves 7.9 ps to its limit of 80
ps, most likely from the trunks' via stacks and the moved tree cells. It
stays within the limit and is listed as a regression. ``route-6`` gives
the moves of the tree cells (177 moved, 175 moved aside).

Release bars, drc draws and timing models
-----------------------------------------

These ran on the same build after ``make signoff``, with the trunk row
already removed from the clone's ``signoff/pending``:

* ``signoff run signoff/defect_screen.toml --release -j 8 --out
  build/signoff/release``
* ``signoff run signoff/defect_screen.toml --only drc --seed N -j 3 --out
  build/signoff/drcN`` for seeds 11 and 12
* ``make model-compare NUM_CORES=1``

Each passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS defect_screen: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release bars took about 36 min beside the drc draws. Its record check
compared the figures with the clone's ``runs/signoff.csv``, which this run
wrote and which is committed. Both drc draws passed, drc 3 of 3 items,
each on 72 of the 357 windows: seed 11 in 2,136 s (53862 stock-rule
markers not judged), seed 12 in 2,089 s (55744). The command does not list
its windows, so the overlap of the three samples was not counted.

``make model-compare`` took 14 min beside the other runs. Each corner has
26 rows, and all 26 differ by more than 5 ps at some port, as in
``route-9``. Its tables equal those of ``route-9`` in every row at both
corners. Against release 1.0's tables, 1 of the 26 slow-corner rows and
none of the fast-corner rows are equal. The differences are a few ps, up to
10.6 ps on the ``s_axi_*`` input setup in the block at SS (225.7 to
236.3 ps), and follow the new clock tree delays. ``doc/integration.rst``
gives the new table. Examples (model, block, difference, ps):

=========================== ========================= =========================
Row, SS                     release-1.0               release-1.1
=========================== ========================= =========================
``fail_*`` setup            -17.2, 31.3, +48.6        -14.2, 34.2, +48.4
``s_axi_*`` in setup        156.1, 225.7, +69.6       166.0, 236.3, +70.3
``page_count_*`` max        501.8, 527.5, +25.7       497.9, 523.7, +25.8
``scan_out`` max, axi_aclk  393.6, 512.2, +118.6      390.6, 505.5, +114.9
``clk`` tree max            244.6, 256.9, +12.2       247.8, 260.2, +12.4
``axi_aclk`` tree min       225.0, 213.7, -11.2       226.2, 214.9, -11.3
=========================== ========================= =========================

Layout picture
--------------

``make picture`` drew ``doc/images/routed.png`` from this run's final
database. It is byte-identical to ``doc/images/route9_routed.png``.
