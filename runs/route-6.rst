route-6: make signoff with the trunk stage (rule check passes, corner spacing fails)
====================================================================================

Step 4 of the seventh attempt at the trunk rule. ``make signoff
NUM_CORES=12`` ran in a clean clone of commit 25a1282, from the RTL through
the landing moves, the global route, the trunk passes, the detailed route
with the trunks held, the ECO round and the views. It was stopped once the
views were written. The clone then took commit ab32245, which changes only
``signoff/`` (a ``[frozen]`` table and no pending row), and ``make signoff
NUM_CORES=12 SIGNOFF_CORES=8 SIGNOFF_RECORD=1`` rebuilt the views and ran
the signoff command and the own checks. No input of a flow database
differs between the two commits.

Every own check passed, the rule check with 0 trunk pieces off M6 and M7.
The signoff command failed on routing and drc: 39 corner-spacing markers
lie between trunk shapes on M2 and M3 and signal wires. Release 1.0 stays
the release, and ``runs/signoff.csv`` keeps its figures.

Flow
----

The first ``make signoff`` took 288 minutes to the views. A detailed-route
trial at 3 threads shared the machine for its first 125 minutes, through
synthesis, placement, the clock tree and the first passes of the trunk
route. The second took 40 minutes.

=========================== ========= =======================================
Stage                       Time      Result
=========================== ========= =======================================
Synthesis                   4 min 29  62,332 cells
Floorplan and grid          3 min 05  --
Placement (3_1 to 3_5)      15 min 17 16 chains, 13,930 scan flops
Clock tree, repair and      48 min 00 12,658 hold buffers; 177 tree cells
landing moves                         moved (90.3 um), 175 cells aside
                                      (380.7 um, 11.88 um at most), 0 pins
                                      without a landing
Global route with repair    25 min 44 overflow 0, 554,849 um, 75,263 cells,
                                      13,399 hold buffers, 0 pins without a
                                      landing
Trunk passes, 12 threads    54 min    9 passes and 3 retries, 0 markers,
                                      every pin connected, rule check PASS
Detailed route, 12 threads  71 min 31 0 violations after 5 iterations,
                                      peak 30.3 GB
Final report and GDS        10 min    --
ECO round, 12 threads       35 min    6 cells added, 2 resized, 16 nets
                                      routed again, 0 violations
ECO report and GDS          9 min     --
Views, both corners         4 min 30  --
Signoff command and own     33 min    see below
checks, 8 threads
=========================== ========= =======================================

The trunk passes wrote the same records, byte for byte, as
``trunk-passes-3``, which ran at 8 threads on the same global route. The
stage kept them and the detailed route held them::

    trunk_passes: 12 passes joined, 0 router markers left in the joined wiring, 0 nets with wire on M2 to M5 outside their own windows
    trunk_passes: PASS (every trunk pin connected, no marker left, every net inside its windows)
    trunk_hold: 236 trunk nets held as 21228 special shapes, pin access cleared
    trunk_hold: 236 trunk nets written back as ordinary wiring, equal to their records

The detailed route went 26,234, 3,412, 2,406, 111, 0 violations (release
1.0: 25,534, 3,332, 2,566, 75, 7, 7, 0). The ECO round ended with::

    eco: after, slow: worst setup 11.85 ps, worst hold 12.54 ps
    eco: after, fast: worst setup 196.89 ps, worst hold 5.05 ps
    eco: after: setup TNS 0.00 ps, 0 slew and 0 capacitance violations
    eco: 6 cells added, 2 resized, 16 nets routed again, 0 router violations

Sign-off
--------

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 1909 s
           fail rules/Corner_Spacing/M2: 1 in build/signoff/defect_screen/routing/violations.txt: clknet_3_7_0_clk_buffered_regs and lane_dropped_count[7] at 155.898 127.071 um
           fail rules/Corner_Spacing/M3: 38 in build/signoff/defect_screen/routing/violations.txt: clknet_3_6_0_clk_buffered_regs and u_update_queue/_1084_ at 97.875 124.459 um, ... and 35 more
   FAIL  drc          3 of 4 items passed, 2084 s
           fail rule/M3.S.6: 16 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (146.04, 148.07) in defect_screen, ... and 13 more; stock blocks have none
   PASS  frozen       4 of 4 items passed, 452 s
   SIGNOFF FAIL defect_screen (not signed off): 26 passed; failed: routing, drc; not applicable: lock, antenna, rebuilt, levels, faults, record

Each of the 39 markers names a trunk net and a signal net. The router's
marker box has zero height at most of them, for example (84.618, 79.805)
to (84.636, 79.805) on M3: a signal wire ends where a trunk stub ends, one
track over, 0.018 um away where the convex corner rule asks for 0.020. The
detailed route held the trunks as special wiring and reported 0
violations, so the router does not check this rule against special
shapes. Release 1.0 routed the trunks as ordinary nets and had no such
marker. The drc deck confirms the cause: two more draws gave 15 (seed 11)
and 17 (seed 12) M3.S.6 markers, and nothing else.

``[frozen]`` compared the final database with the global-route database
that the trunk route starts from. Placement, clock tree, pins and outline
are unchanged (cells added 6, removed 0, resized 2, moved 0). The same
table on release 1.0's build fails, as it should, on the one cell that its
ECO round moved (``g_lane[0].u_lane._10870_``, 0.054 um).

The run recorded its figures (``SIGNOFF_RECORD=1``), because its layout
differs from release 1.0's. That file was not committed, since this layout
is not released.

Against release 1.0
-------------------

================================ ================== ==================
Figure                           release-1.0        route-6
================================ ================== ==================
Setup at SS, func                +4.43 ps           +11.85 ps
Hold at FF                       +4.95 ps           +5.05 ps
Setup at SS, shift               +5,482 ps          +5,468 ps
clk insertion, skew at SS        272.5 ps, 69.7 ps  276.1 ps, 72.2 ps
clk insertion, skew at FF        200.9 ps, 67.9 ps  203.7 ps, 69.7 ps
axi_aclk insertion, skew at SS   259.4 ps, 8.8 ps   260.8 ps, 8.8 ps
axi_aclk insertion, skew at FF   161.5 ps, 8.4 ps   162.2 ps, 8.3 ps
IR drop VDD, VSS (estimates)     1.698%, 1.579%     1.698%, 1.579%
Router violations (signoff)      0                  39 (corner spacing)
DRC, run's draw and two more     0, 0, 0            16, 15, 17 (M3.S.6)
LVS                              clean              clean
Trunk pieces off M6 and M7       1,441              0 (7,929 stubs)
Scan flush                       16 of 16 chains    16 of 16 chains
Placed cells (signoff)           75,345             75,260
Hold buffers (global route, ECO) 13,472 + 7         13,399 + 4
Wire length                      427,981 um         428,809 um
Power (estimate)                 83.35 mW           83.35 mW
SLVT share                       12.66%             12.68%
``[frozen]``                     not set            pass (0 moved)
================================ ================== ==================

The clk skew at SS rose by 2.5 ps and leaves 7.8 ps to the 80 ps limit.
Its latest sinks are the solver's free bitmaps, as before. ``make
model-compare`` and ``signoff run --release`` were not run on this build,
because it failed.

Own checks
----------

.. code-block:: text

   rule_check: trunk segments off M6 and M7: 0 (pin-access stubs, not counted: 7929)
     0 away from the pins on 0 nets, 7929 pin-access stubs on 236 nets
     length by layer: M2 28.841 um, M3 69.996 um, M4 133.631 um, M5 110.377 um
   rule_check: block shapes on reserved M7 tracks: 0
   rule_check: listed cells without padding: 0
   rule_check: PASS
   lef_tracks: 794 of 794 reserved M7 tracks free of obstruction over the full die height
   clock_check: PASS clk skew 72.2 ps at SS (limit 80 ps), 69.7 ps at FF
   scan_flush: PASS (all 16 chains, 13930 scan flops)
   slvt_share: 9545 of 75260 standard cells are SLVT, 12.68% (limit 28.0%)
   utilization: standard cells and macros 58.68% of the core (59.06% with taps)
   reset_xcheck: PASS (431 clk cycles checked)
   reset_random: PASS (16 seeds agree in every compared cycle, 36 s)

The repair
----------

``flow/trunk_corners.tcl`` is a repair step on the ECO round's database,
and ``make eco`` now runs it after each ECO round. It bins the trunks'
shapes on M2 to M5 and flags each signal shape whose corner lies
diagonally within the corner spacing of a trunk shape (0.020 um on M2 and
M3, 0.040 um on M4 and M5), with no parallel run between them. It then
blocks the diagonal square beyond each flagged trunk corner on its layer,
removes the signal nets' wires and routes them again with the trunks held.
The squares stay for later rounds, and the rounds went on until nothing
was flagged, three at most (this form was changed after the trials below).

One round of it, the first form of the script without later rounds, ran
on this build's ECO database at 12 threads (trial, not a flow stage):

.. code-block:: text

   trunk_corners: 19643 trunk shapes on M2 to M5
   trunk_corners: 226 signal shapes within corner spacing of a trunk shape
   trunk_corners: 74 signal nets lose their wires, 226 corner squares blocked
   [INFO DRT-0199]   Number of violations = 743.
   [INFO DRT-0199]   Number of violations = 0.
   trunk_hold: 236 trunk nets written back as ordinary wiring, equal to their records
   trunk_corners: detailed route ended with 0 violations

The flagged pairs (76 distinct trunk and signal nets) hold all 39 of the
signoff command's. The model is stricter than the rule, because it takes
every box corner as convex. ``signoff run --only routing`` on the repaired
database (24 min at 12 threads) then found 4 markers where there were 39::

    FAIL  routing      5 of 6 items passed, 1461 s
            fail rules/Corner_Spacing/M3: 4 in .../violations.txt: clknet_4_12_0_clk_buffered and net12878 at 161.847 76.939 um, clknet_leaf_13_clk_buffered and g_lane[0].u_lane/net7222 at 101.835 95.563 um, clknet_leaf_46_clk_buffered and u_solver/bitmap[3].gate/_0_ at 148.059 136.411 um and 1 more

A signal net routed again can end beside another trunk corner, as
``net12878`` did beside ``clknet_4_12_0_clk_buffered``, and the model
still flagged 20 shapes on 5 nets after the round. That is why the
script now repeats its rounds with the squares kept.

The round form then ran on the repaired database at 14 threads (trial).
Its first round flagged the same 20 shapes on 5 nets, routed them again
(91, then 0 violations) and flagged the same 20 shapes again, so the
rounds do not converge on these nets. They are the nets of the 4
remaining markers and one more, for example::

    trunk_corners: clknet_leaf_13_clk_buffered and g_lane[0].u_lane/net7222 on M3 at 101.781 95.556 um
    trunk_corners: clknet_leaf_46_clk_buffered and u_solver/bitmap[3].gate/_0_ on M3 at 148.041 136.410 um

The cause was then read from the shapes. The signal wire of ``net7222``
ran on the M3 track next to a trunk stub of ``clknet_leaf_13_clk_buffered``
and ended 0.019 um below the stub's lower end, 0.018 um beside it. With the
square beyond that corner blocked, the router moved the wire one track to
the other side (its centre from x = 101.853 to 101.781 um), where it ended
below the stub's other lower corner. The same held for the other four
nets. The rounds therefore chased each wire from corner to corner of one
stub::

    PAIR g_lane[0].u_lane/net7222 | clknet_leaf_13_clk_buffered M3 sig 101.844 95.454 101.862 95.544 trunk 101.808 95.563 101.826 95.597

The script now blocks the squares beyond all four corners of each flagged
trunk shape, and of every trunk shape on that layer within 0.5 um of the
signal shape, in up to four rounds. One round of that form on the
repaired database (14 threads, trial) blocked 44 squares, routed the 5
nets again (99, then 0 violations) and left 2 flagged shapes on 1 net,
``net12878``, which had moved to a stub of ``clknet_leaf_61_clk_buffered``
0.29 um away. The trial was stopped in its second round, so that the
full run could start. No GDS, drc or timing was taken from the repaired
database.

What was not run
----------------

``signoff run --release``, ``make model-compare`` and the release record
were not run, because the run failed. The repair has not yet run inside a
``make signoff``.
