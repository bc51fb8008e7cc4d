route-8: the corner repair with split nets routed again (2 corner markers left)
===============================================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=8 SIGNOFF_RECORD=1`` ran in the
clone of ``route-6`` and ``route-7`` after pulling commit 06630ca. The
stages up to the ECO round's database (``6_eco.odb``) were those of
``route-6``, and none of their inputs changed, so the run started at the
corner repair. It was not a clean clone.

The repair no longer stops on DRT-1231, and the signoff command's routing
check went from 39 corner-spacing markers (``route-6``) to 2. Every other
item of the signoff command and every own check passed. The signoff
command failed on routing and drc, on those two places, so release 1.0
stays the release.

What changed
------------

Run ``route-7`` found the cause of DRT-1231 after its attempts (see its
record): a wire split at a gcell line on its own pin, which a router
worker with its edge on that line cannot repair. Commit 9790935 routes
again, in each repair round, every signal net whose wire ends without
extension on one of its own pins at a gcell line. Commit 06630ca ends the
repair when a round would block no new trunk shape, instead of routing the
same nets against the same squares again.

A first run of commit 9790935 (attempt 4) passed the first round, whose
third router iteration had been the one that stopped before, and was
stopped by hand in its second round to add the end rule. Its rounds gave
the same counts as below. The run of commit 06630ca then went:

.. code-block:: text

   trunk_corners: 226 signal shapes within corner spacing of a trunk shape
   trunk_corners: round 1, 100 signal nets lose their wires (26 of them split on a pin at a gcell line), 532 corner squares blocked, 8 left open beside cell pins on M2
   [INFO DRT-0199]   Number of violations = 1042.
   [INFO DRT-0199]   Number of violations = 189.
   [INFO DRT-0199]   Number of violations = 195.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   trunk_hold: 236 trunk nets written back as ordinary wiring, equal to their records
   trunk_corners: 8 signal shapes within corner spacing of a trunk shape
   trunk_corners: round 2, 18 signal nets lose their wires (16 of them split on a pin at a gcell line), 540 corner squares blocked, 8 left open beside cell pins on M2
   trunk_corners: round 2, detailed route ended with 0 violations
   trunk_corners: 8 signal shapes within corner spacing of a trunk shape
   trunk_corners: round 3 would block no new trunk shape, so the repair ends

The 26 split nets of round 1 are those that the scan of ``6_eco.odb``
found (``route-7``). After round 1's own route, 16 nets ended that way,
and round 2 routed them again.

Flow
----

=========================== ========= =======================================
Stage                       Time      Result
=========================== ========= =======================================
Corner repair, 12 threads   63 min    2 rounds (router 27 min 40 s and
                                      22 min 32 s), 0 router violations,
                                      8 shapes on 2 nets still flagged, peak
                                      30.7 GB
Report and GDS              8 min     --
Views, both corners         4 min     --
Signoff command and own     30 min    see below
checks, 8 threads
=========================== ========= =======================================

CI ran from a clean clone of 06630ca with an empty HOME beside the first
repair round and passed in 21 min 18 s.

Sign-off
--------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1544 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (101.83, 95.56) in defect_screen; stock blocks have none
   FAIL  routing      5 of 7 items passed, 1603 s
           fail rules/Corner_Spacing/M2: 1 in build/signoff/defect_screen/routing/violations.txt: clknet_3_7_0_clk_buffered_regs and lane_dropped_count[7] at 155.898 127.071 um
           fail rules/Corner_Spacing/M3: 1 in build/signoff/defect_screen/routing/violations.txt: clknet_leaf_13_clk_buffered and g_lane[0].u_lane/net7222 at 101.835 95.563 um
   SIGNOFF FAIL defect_screen (not signed off): 26 passed; failed: routing, drc; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed: placement, size, grid, structure, design,
equiv, parasitics, bench, electrical, slack, corners, crossings, frozen
(4 of 4, the ``[frozen]`` table of ab32245 against the global route),
coverage, lvs, macros, power, gatesim, exceptions, constrained, clocks,
sdc, ir, rtl, mutants and goals. The figures that the command printed:
setup slack +11.875 ps, hold slack +5.041 ps, 428,821 um of wire, 83.35 mW,
IR drop 1.70 % (11.9 mV, an estimate on the abstract SRAM models), cell
area 11,024 um2 and die area 34,501 um2. ``runs/signoff.csv`` keeps
release 1.0's figures, because this run is not a release.

The drc check judged 72 of the 357 windows, as by default, and found the
M3 place once. It did not report the M2 place; the command does not list
which windows it drew.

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

The clk skew of 72.1 ps at SS leaves 7.9 ps to the 80 ps limit (10.3 ps
in release 1.0).

The two places left
-------------------

Both are at a signal pin's access via beside a trunk's landing, and in
both the rule is broken by the via's own enclosure, not by a wire that
the router could move along its track. The shapes were read from the
repaired database.

* **M3, net7222.** The net leaves its pin by a via stack at
  (101.853, 95.535) um, whose M3 enclosure spans x 101.844 to 101.862 and
  y 95.521 to 95.549 um, with a patch on top up to 95.563 um. The trunk
  of ``clknet_leaf_13_clk_buffered`` has its VIA34 enclosure on M3 at x
  101.808 to 101.826 and from y 95.563 um up. The corners lie 0.018 um
  apart across and 0 along. The square beyond the trunk's corner
  (x 101.826 to 101.846) overlaps the signal's enclosure by 0.002 um, and
  the router still placed the via there in both rounds, so a square of the
  corner spacing does not keep a via enclosure out.
* **M2, lane_dropped_count[7].** The net's only access via on its M1 pin
  stands at (155.871, 127.089) um, and its M2 enclosure ends at x 155.885
  um, with a patch to 155.894 um. The trunk of
  ``clknet_3_7_0_clk_buffered_regs`` lands on its clock pin at
  (155.925, 127.053) um, and its M2 carries an area patch to the left, to
  x 155.902 um. The corners lie 0.008 um apart along and 0.018 um across.
  The square there lies within 0.054 um of the signal's pin, so the repair
  left it open (commit caf5724, whose reason was the wrong hypothesis of
  ``route-7``). Since the access via cannot move on an 0.018 um pin, the
  fix must move the trunk's own patch: the trunk's M2 shape has exactly
  the minimum area (0.000666 um2) with it, so the patch would go to the
  right of the via instead, and the signal's patch would be dropped.

Not run
-------

No fix of the two places, no drc draws with other seeds, no ``signoff run
--release``, no ``make model-compare`` and no layout picture, since the
run did not pass. A ``make signoff`` from a clean clone of the commit that
carries the repair has not been run.
