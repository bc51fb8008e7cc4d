route-11: make signoff of the mended RTL, stopped after the global route
=========================================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=8 SIGNOFF_RECORD=1`` ran in a
clean clone of commit 068372e, the first with all three RTL mends (run
``bench-2``), the corner squares in the detailed route and the corner edits
by rule (run ``route-10``). It started at 03:38 and was stopped at 05:53 in
the trunk passes, because the clock tree that it had built could not meet
the skew limit.

============================ ========= ======================================
Stage                        Ended     Result
============================ ========= ======================================
Synthesis                    03:43     62,192 cells (62,332 in release-1.1)
Floorplan and placement      04:03
Clock tree                   04:50     clk skew 140.0 ps at SS, 136.0 ps at
                                       FF, 360.2 ps insertion; hold -78.6 ps
                                       after repair; 16,091 hold buffers
Global route                 05:19     clk skew 135.0 ps at SS, 349.1 ps
                                       insertion; setup -17.1 ps (TNS -425.4
                                       ps); hold +3.9 ps; 79,668 cells,
                                       17,711 hold buffers
============================ ========= ======================================

All figures above use parasitics estimated from the placement or the
global route. Release 1.1 reached 75,263 cells and 13,399 hold buffers at
its global route.

Cause
-----

The placement of the mended RTL differs from release 1.1's, and the tree
builder's branch buffers of the right half landed at the left edge of the
macro column of slices 2 and 3, up to 132 um from their leaf buffers. The
registers behind ``g_lane[1].u_lane/run_gate`` were the latest sinks at 360
ps, 110 ps of it on the wire from ``clkbuf_4_11_0_clk_buffered``. The
hold repair then added about 3,400 more buffers than in release 1.1, and
setup failed by 17.1 ps at ``g_slice[0].u_slice/layer_group[3].fresh_bits``.
Run ``cts-3`` gives the path and the fix, which moves these buffers to
their leaves: on this placement the clock tree stage then gave 76.1 ps of
skew at SS and 12,087 hold buffers.

Not run
-------

The trunk passes, the detailed route, the ECO round, the corner edits, the
views, the signoff command and the own checks did not run on this build.
The mended RTL therefore has no signed-off layout yet, and the figures of
the README stay release 1.1's.
