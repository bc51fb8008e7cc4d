route-9: the corner edits after the repair (SIGNOFF PASS, not a clean clone)
===========================================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=8 SIGNOFF_RECORD=1`` ran in the
clone of ``route-6`` to ``route-8`` after pulling commit d5b6c0c. The
signoff command passed with the die area goal, and every own check passed,
the trunk rule check included. This is the first full layout of the flow
with the trunks on M6 and M7 that the signoff command passes.

It is not a release. The stages up to the corner repair were built by
``route-6`` (commit 25a1282) and the repair by ``route-8`` (commit 06630ca),
and none of their inputs changed since. Commit d065755 made the repair's
output a file of its own (``6_corners.odb``), which did not exist in the
clone, so it was copied by hand from ``route-8``'s repair output
(``6_1_fill.odb``, written at the end of the repair and read only since).
A ``make signoff`` of one commit from a clean clone has not been run with
the repair and the edits.

What changed
------------

Commit d065755 adds a scripted edit stage after the corner repair
(``flow/trunk_corner_edits.tcl``, Makefile target ``6_final.gds``). It
moves the patches at the two places that ``route-8`` left, each named by
layer, point and offsets as the wire record holds them, and stops when it
does not find one exactly once:

.. code-block:: text

   trunk_corner_edits: clknet_3_7_0_clk_buffered_regs on M2 at 155.925 127.053 um, patch {rect -23 -9 0 9} now {rect 0 -9 23 9}
   trunk_corner_edits: lane_dropped_count\[7\] on M2 at 155.871 127.089 um, patch {rect 14 -9 23 9} removed
   trunk_corner_edits: g_lane\[0\].u_lane/net7222 on M3 at 101.853 95.535 um, patch {rect -9 14 9 28} now {rect -9 14 9 65}
   trunk_corner_edits: wrote .../eco/6_1_fill.odb, 3 edits

* M2: the trunk's area patch now lies to the right of its via, so the
  trunk's M2 keeps its area of 0.000666 um2 and starts at x 155.911 um,
  and the signal's patch to x 155.894 um is gone, since its wire runs on
  to the left. The corners now lie 0.026 um apart along the track.
* M3: the signal's patch runs up to y 95.600 um beside the trunk's M3, at
  0.018 um, the layer's minimum spacing, so no corner faces the other.

Before the edits, the neighbourhood of both places was read from the
repaired database: no other metal lies on the M2 track within 0.06 um to
the right of the trunk's via, or on the M3 track up to y 95.700 um. A first
start of the stage stopped at once (``no net lane_dropped_count[7]``),
because the list parse had dropped the backslashes of the net names; commit
d5b6c0c braces them.

Flow
----

=========================== ========= =======================================
Stage                       Time      Result
=========================== ========= =======================================
Corner edits                2 min     3 edits
Report and GDS              8 min     --
Views, both corners         4 min     --
Signoff command and own     28 min    see below
checks, 8 threads
=========================== ========= =======================================

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed, 1295 s
   PASS  drc          3 of 3 items passed, 1662 s
   SIGNOFF PASS defect_screen: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff.sh: every check passed

The figures that the command printed: setup slack +11.875 ps at SS, hold
slack +5.041 ps at FF, 428,821 um of wire, 83.35 mW, IR drop 1.70 %
(11.9 mV), cell area 11,024 um2 and die area 34,501 um2, as in ``route-8``.
Power and IR drop rest on the abstract SRAM models and are estimates, and
LVS and DRC took the macros as black boxes. The drc check judged 72 of the
357 windows, as by default.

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
Scan flush                      16 chains, 13,930 scan flops            pass
SLVT share                      9,545 of 75,260 cells, 12.68%           pass
Utilization                     58.68% (51.95% at floorplan start)      --
Four-state reset check          431 clk cycles                          pass
Reset check from random starts  16 seeds, 10,485 cycle pairs agree      pass
=============================== ======================================= ======

Against release 1.0
-------------------

========================== ========================== ==========================
Figure                     release-1.0 (8eed32a)      route-9 (d5b6c0c)
========================== ========================== ==========================
Setup, func, SS            +4.43 ps                   +11.88 ps
Hold, func, FF             +4.95 ps                   +5.04 ps
clk at SS                  202.8 / 232.5 / 272.5 ps,  203.9 / 233.1 / 276.1 ps,
                           skew 69.7 ps               skew 72.1 ps
clk at FF                  133.0 / 159.3 / 200.9 ps,  134.0 / 159.6 / 203.7 ps,
                           skew 67.9 ps               skew 69.7 ps
axi_aclk at SS             250.5 / 255.1 / 259.4 ps,  252.0 / 256.7 / 260.8 ps,
                           skew 8.8 ps                skew 8.8 ps
axi_aclk at FF             153.1 / 156.9 / 161.5 ps,  153.9 / 157.9 / 162.2 ps,
                           skew 8.4 ps                skew 8.3 ps
IR drop, worst             1.70 % (11.9 mV)           1.70 % (11.9 mV)
Trunk pieces off M6/M7     1,441                      0
Placed standard cells      75,345                     75,260
Wire                       427,981 um                 428,821 um
Signoff command            PASS (28), make signoff    PASS (28), make signoff
                           failed on the rule check   passed
========================== ========================== ==========================

The clk skew at SS grew by 2.4 ps, to 7.9 ps below its limit of 80 ps,
most likely from the trunks' via stacks and the moved tree cells; it stays
within the limit and is listed as a regression. The placed cells and hold
buffers are those of ``route-6``, whose record gives the moves of the tree
cells.

Release bars and drc draws
--------------------------

On the same build, and beside each other, these ran after ``make
signoff``:

* ``signoff run signoff/defect_screen.toml --release -j 8 --out
  build/signoff/release`` passed in 29 min 13 s. Its record check compared
  the figures with the clone's ``runs/signoff.csv``, which this run had
  written (``SIGNOFF_RECORD=1``); the project's ``runs/signoff.csv`` keeps
  release 1.0's figures, since this run is not a release::

      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS defect_screen: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

* ``signoff run signoff/defect_screen.toml --only drc --seed N -j 3 --out
  build/signoff/drcN`` for seeds 11 and 12 drew two more samples of 72 of
  the 357 windows. Both passed, where ``route-6``'s layout had 15 and 17
  M3.S.6 markers in the same draws. The command does not list its windows,
  so the overlap of the three samples was not counted.

========== ========= ========== ====================== ========
Draw       Windows   Violations Stock-rule markers,    Time
                                not judged
========== ========= ========== ====================== ========
Run's own  72 of 357 0          53,888                 27 min
Seed 11    72 of 357 0          53,862                 32 min
Seed 12    72 of 357 0          55,744                 31 min
========== ========= ========== ====================== ========

``make model-compare`` then compared the new timing models with the
block's own timing on this build, in 4 min 35 s. Each corner has 26 rows,
and all 26 differ by more than 5 ps at some port at both corners; in
``model-compare-1`` (the route-4 layout) 25 of 26 did, and the
``axi_aclk`` tree-min row, within 5 ps there, now differs by -11.3 ps at
SS and -7.0 ps at FF. The tables were written to ``build/views`` and were
not compared row by row with release 1.0's.

Layout picture
--------------

``make picture`` drew ``doc/images/route9_routed.png`` from this run's
final database (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``, 600 x 500 pixels): the placed cells by unit
and the nine macros. ``doc/images/routed.png`` stays release 1.0's.
