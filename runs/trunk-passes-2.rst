trunk-passes-2: the trunks routed alone in cut windows (seventh attempt)
=======================================================================

Step 3 of the seventh attempt at the trunk rule: the clock trunks routed
alone on the global route of ``trunk-landing-2``, every pin with a cut
window of its own, judged before any full run. ``make trunk-passes`` ran in
a scratch copy of the project at 12 threads (61 min, about 16 GB a pass),
then ``make trunk-passes-damage`` and ``make trunk-closeup-cut``. Code:
commit 85a6636, which runs the rule check after a failed join too, where the
run started it by hand.

What changed in the passes
--------------------------

* Windows are the cut windows of ``trunk-landing-2``. Nets whose windows
  come closer than 0.1 um conflict, so every two windows of one pass lie at
  least 0.1 um apart.
* M2 to M5 are closed around each window by two strips 0.024 um wide and
  0.024 um apart, and beyond 0.1 um by wide rectangles. A first run with a
  solid 0.1 um frame around each window was stopped after two passes: its
  second pass ran all 64 iterations and kept 4 violations, all on M5 at a
  window edge (``Metal Spacing`` at 0.057 and 0.068 um from the frame, and
  one ``Short``). A frame wider than the spacing table's 0.025 um needs
  0.072 um, which the router did not keep. The three nets routed alone
  with the strips came out clean, and so did the same second pass in this
  run (985 s against 2,263 s).
* A net whose wire leaves its own windows, or that has a router marker, is
  routed again alone (``retry``). Its first pass's wiring is replaced, and
  the join counts only the markers of wiring that it keeps.

.. code-block:: text

   trunk_passes: 236 trunk nets, 380 conflicting pairs, at most 21 conflicts a net
   trunk_passes: 236 trunk nets in 9 groups of 80, 82, 55, 11, 4, 1, 1, 1, 1 nets
   trunk_passes: pass 0 routed in 835 s, 0 violations, 0 nets without wire
   trunk_passes: pass 1 routed in 985 s, 0 violations, 0 nets without wire
   trunk_passes: pass 2 routed in 620 s, 0 violations, 0 nets without wire
   trunk_passes: clknet_5_23_0_clk_buffered_regs has 3 boxes outside its windows, first M5 188640 83204 188664 83356 84
   trunk_passes: pass 3 routed in 506 s, 2 violations, 0 nets without wire
   trunk_passes: pass 4 routed in 42 s, 0 violations, 0 nets without wire
   ...
   trunk_passes: 2 nets to route again alone: clknet_5_19_0_clk_buffered_regs clknet_5_23_0_clk_buffered_regs
   trunk_passes: pass retry_0 routed in 447 s, 2 violations, 0 nets without wire
   trunk_passes: pass retry_1 routed in 33 s, 0 violations, 0 nets without wire
   trunk_passes: 11 passes joined, 2 router markers left in the joined wiring, 0 nets with wire on M2 to M5 outside their own windows
   trunk_passes: 1497 trunk pins on 236 nets, 0 nets not connected through their metal
   trunk_passes: FAIL (2 router markers left, 0 nets outside their windows)

   rule_check: trunk segments off M6 and M7: 0 (pin-access stubs, not counted: 7960)
     0 away from the pins on 0 nets, 7960 pin-access stubs on 236 nets
     4695 segments and 3265 patches
     length by layer: M2 28.712 um, M3 69.360 um, M4 135.145 um, M5 109.746 um
     stub lengths: median 0.028 um, longest 1.101 um, total 342.963 um
   rule_check: trunk nets without routed wire: 0
   rule_check: block shapes on reserved M7 tracks: 0
   rule_check: listed cells without padding: 0
   rule_check: PASS

   make trunk-passes-damage:
   trunk_passes: 1497 trunk pins on 236 nets, 1 nets not connected through their metal
     open axi_aclk: 2 parts
   trunk_passes: FAIL (1 trunk nets not connected)

``clknet_5_23_0_clk_buffered_regs`` used another net's window in pass 2,
as ``clknet_2_1_0_clk_buffered`` did in ``trunk-passes-1``. Routed alone,
it stayed inside its own windows.

Against the gate
----------------

=============================== ========== ================ ================
Figure                          Gate       trunk-passes-1   trunk-passes-2
=============================== ========== ================ ================
Pieces off M6 and M7            0          137 on 100 nets  0
Router violations               0          3                2, at one pin
Trunk pins connected            all        1,497 of 1,497   1,497 of 1,497
=============================== ========== ================ ================

The rule check of the trunk route passes for the first time: every piece
of trunk wire on M2 to M5 lies inside one pin's window. The gate is still
missed by the two markers, so no full run was spent, and ``release-1.0``
stays the release.

Why it misses, from the route
-----------------------------

Both markers are one spot on M5 (``Metal Spacing`` and
``Lef58SpacingEndOfLine`` at (111.888 56.363) to (111.912 56.383)), in the
window of ``clkbuf_5_19_0_clk_buffered_regs/Y``, a ``BUFx16f`` output. The
router drops from M6 track 56.336 with a ``VIA56`` whose M5 end stops 0.020
um from the window's top edge, where the strips need 0.024 um. It did so in
its pass and again alone, through all 64 iterations. The landing check
found a stack through M6 track 56.272 near x 112.14. The wiring held from
the earlier passes shows why the router cannot use it: ``clknet_3_4_0``
(pass 0) runs on M6 track 56.272 from x 111.50 to 113.95, across the whole
window, and ``clknet_4_9_0`` (pass 1) on track 56.336 from x 112.12 to
113.31. Below 56.272 the window lies under an M6 strap. The only free M6
spot in the window is track 56.336 at its left end, next to the top edge.

The landing check counts the power wiring, not the trunks of other passes,
so an earlier pass can take the only landing of a later pin. What the next
attempt needs: each pin's landing reserved on M6 (and its ``VIA56``) as an
obstruction in every pass that does not route that pin, so that the
earlier trunks leave it free. A trial that instead closed the V4 and V5
cuts in a band inside each window edge ended that net's route alone with 3
markers and was not kept. The reservation was built and run next, as
``trunk-passes-3``.

Close-up
--------

``doc/images/trunk_cut_windows.png`` (``make trunk-closeup-cut``) shows the
two pins of ``clknet_leaf_105_clk_buffered`` that ``trunk-passes-1`` joined
with 1.296 um of M2: on the left ``clkload72/A`` (an ``INVx1`` load), on the
right ``clkbuf_leaf_105_clk_buffered/Y``, 0.394 um apart. Black outlines are
the stub windows, blue ones the cut windows, black shapes the pins. Power is
pale, the net's own wire in layer colours (M2 blue, M3 green, M4 orange, M5
violet, M6 red, M7 brown) and other trunks grey. Each pin now drops alone
to M6 inside its cut window, and the two join on M6. The record of
``trunk-passes-1`` called these two pins clock-gate ``CLK`` pins, which was
wrong.

Not run
-------

* The router's check of the whole joined database (about 35 GB); the
  violation figure is the passes' own.
* None of step 4: no detailed route of the other nets with the trunks
  held, no ECO round, timing, IR, DRC or LVS on this placement.
