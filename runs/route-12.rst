route-12: the back end of the cts-3 build, and drivers sized for slew
=====================================================================

The clock tree and global route of run ``cts-3`` were carried on in the
same repository copy with ``make signoff NUM_CORES=12 SIGNOFF_CORES=8``,
without a record, since the copy is not a clean clone. Its flow, RTL,
testbench and scripts equal those of commit 790344a. The stages ran from
06:20 to 09:50.

============================ ========= ======================================
Stage                        Time      Result
============================ ========= ======================================
Trunk passes, 12 threads     about 75  rule check PASS, 0 trunk pieces (8,020
                             min       pin-access stubs)
Detailed route, 12 threads   69 min    0 violations, 65,001 corner squares,
                                       30.8 GB peak
ECO round 1                  about 20  12 added, 1 resized, 26 nets routed
                             min       again, 0 violations
Corner edits                 1 min     1 place mended on M2
ECO round 2, report, GDS     about 25  nothing changed
                             min
Views, signoff command and   about 50  SIGNOFF FAIL on electrical alone
own checks                   min
============================ ========= ======================================

The corner edits by rule found one place, a signal wire ending beside a
clock leaf net on M2, and mended it by extending the wire::

    trunk_corner_edits: 6 signal shapes within corner spacing of a trunk shape, 1 boxes to check
    trunk_corner_edits: clknet_leaf_112_clk_buffered and g_lane\[0\].u_lane/_08683_ on M2 mended, g_lane\[0\].u_lane/_08683_ extended (width)

Cause
-----

The ECO round began with 13 slew violations on the extracted parasitics
and left one, which the second round did not change either::

    eco: before, slow: worst setup 11.29 ps, worst hold 2.14 ps
    eco: before, fast: worst setup 158.06 ps, worst hold -1.99 ps
    eco: before: setup TNS 0.00 ps, 13 slew and 0 capacitance violations
    eco: left after this round: 1 slew and 0 capacitance violations

    FAIL  electrical   11 of 13 items passed, 209 s
            fail slew/func/SS: 1 pins over; worst scan_out_driver_10/Y 0.3239 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst scan_out_driver_10/Y 0.3239 ns (at most 0.32)
    SIGNOFF FAIL defect_screen (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults

``scan_out_driver_10`` is the BUFx2 that the scan stitching puts at the last
flop of chain 10, at (156.4, 18.1) um, and it drives 144 um of wire to
``scan_out[10]`` on the south edge: 38.7 fF of wire and the 10 fF load of
the constraints. ``repair_design`` counts the violation on the extracted
parasitics, but it sizes a driver on estimated wire, which put this net
under the limit, so it changed nothing in either round. Every other check
passed, with setup +11.294 ps at SS and hold +5.193 ps at FF.

Fix
---

Commit 9f7052b adds a step to the ECO round after ``repair_design``. It
reads the slew violators from the timer's report and sizes the driver of
each net to the smallest usable master of its family that brings the net's
violating pins under the limit less 5%. A report line that it does not
understand stops the round, which was seen with a damaged line. Applied to
this final database, it chose BUFx3, with 216.6 ps at the pin, setup slack
308.8 ps and hold slack 158.3 ps on the path to ``scan_out[10]``.

The copy then began ``make signoff NUM_CORES=3 SIGNOFF_CORES=3`` again with
the new ECO round, from the routed database. It was stopped in the ECO
round's detailed route, because that route (29.6 GB) and the trunk passes of
run ``release-1.2`` (15.8 GB) left 3 GB of memory free. The new step had
already sized the driver::

    eco: sized scan_out_driver_10 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L for the slew at scan_out_driver_10/Y (87.4 ps from the limit less 5%)
    eco: 12 cells added, 2 resized, 0 moved, 0 removed

Run ``release-1.2`` repeated this build from a clean clone. Its
``3_place.odb``, ``4_cts.odb`` and trunk records equal this copy's by MD5.
The later databases differ in their bytes, since this copy's global route
ran at 2 threads, but every figure compared came out equal: the clock
tables and cell counts of the global route, the ECO round's lines before
repair and the corner edit's place. It ran the new ECO round to the end,
with 0 slew violations after it, and gave ``SIGNOFF PASS``.
