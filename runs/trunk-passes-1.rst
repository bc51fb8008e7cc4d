trunk-passes-1: the trunks routed alone in passes, on the cleared placement (sixth attempt)
===========================================================================================

Step 3 of the sixth attempt at the trunk rule: the clock trunks routed
alone, each net allowed M2 to M5 only inside its own pins' windows, judged
before any full run. It ran on the global route of ``trunk-landing-1`` (the
tree cells of ``release-1.0`` moved clear of the straps, every trunk pin
with a landing) in a scratch copy of the project, with ``ROUTE_END_ITER=10``
and 12 threads: ``make trunk-passes``, then ``make trunk-passes-damage`` and
``make trunk-closeup``. Code: commit 3bea964 and the fixes to the join of
the next commit.

The passes
----------

``scripts/trunk_passes.tcl``:

* ``plan``: two trunk nets conflict when a stub window of one touches a
  stub window of the other. The conflict graph is coloured by DSATUR. 236
  trunk nets with 359 conflicting pairs (at most 20 for one net) took 9
  groups of 82, 90, 50, 7, 3, 1, 1, 1 and 1 nets. A greedy colouring by pin
  count also took 9.
* ``pass``: one group in a session of its own, on the global-route
  database with every other signal net removed and the standard cells more
  than 2 um from every trunk window taken out. M2 to M5 are closed over the
  die outside the group's windows. The wiring of the groups before it
  stands as obstructions of its exact shapes. The route's wire is recorded
  for the join.
* ``join``: the records are written into one database of the trunk nets.
  Every trunk pin must reach every other pin of its net through the net's
  metal (boxes that overlap on one layer, the boxes of one via, the pins'
  M1 and M2 shapes). The rule check then reads the joined database.

.. code-block:: text

   trunk_passes: 236 trunk nets, 359 conflicting pairs, at most 20 conflicts a net
   trunk_passes: 236 trunk nets in 9 groups of 82, 90, 50, 7, 3, 1, 1, 1, 1 nets
   trunk_passes: pass 0, 82 nets, 76076 nets removed, M2 to M5 closed outside 602 windows by 1529 rectangles a layer, 0 boxes of earlier passes held
   trunk_passes: pass 0 routed in 1252 s, 0 violations, 0 nets without wire
   trunk_passes: pass 1 routed in 932 s, 0 violations, 0 nets without wire
   trunk_passes: pass 2 routed in 615 s, 1 violations, 0 nets without wire
   trunk_passes: pass 3 routed in 187 s, 2 violations, 0 nets without wire
   trunk_passes: pass 4 routed in 50 s, 0 violations, 0 nets without wire
   trunk_passes: pass 5 routed in 10 s, 0 violations, 0 nets without wire
   trunk_passes: pass 6 routed in 11 s, 0 violations, 0 nets without wire
   trunk_passes: pass 7 routed in 9 s, 0 violations, 0 nets without wire
   trunk_passes: pass 8 routed in 12 s, 0 violations, 0 nets without wire
   trunk_passes: 1497 trunk pins on 236 nets, 0 nets not connected through their metal

   rule_check: trunk segments off M6 and M7: 137 (pin-access stubs, not counted: 7110)
     137 away from the pins on 100 nets, 7110 pin-access stubs on 236 nets
     length by layer: M2 77.218 um, M3 127.135 um, M4 128.272 um, M5 95.395 um
     longest away from the pins:
       segment clknet_leaf_105_clk_buffered M2 (162.612 42.066) (163.926 42.084) length 1.296
       segment clknet_leaf_117_clk_buffered M2 (90.396 82.152) (91.710 82.170) length 1.296
   rule_check: trunk nets without routed wire: 0
   rule_check: FAIL (trunk segments off M6 and M7)

   make trunk-passes-damage:
   trunk_passes: damage: one via dropped from axi_aclk
   trunk_passes: 1497 trunk pins on 236 nets, 1 nets not connected through their metal
     open axi_aclk: 2 parts
   trunk_passes: FAIL (1 trunk nets not connected)

Against the gate of step 3 (0 pieces, 0 router violations, every trunk pin
connected):

=============================== ========== ============================
Figure                          Gate       trunk-passes-1
=============================== ========== ============================
Pieces off M6 and M7            0          137 on 100 nets (1,441 in
                                           ``release-1.0``, 388 in
                                           ``trunk-windows-1``)
Router violations               0          3 (passes 2 and 3)
Trunk pins connected            all        all 1,497 on 236 nets
=============================== ========== ============================

The gate is missed, so no full run was spent, and ``release-1.0`` stays the
release.

Why it misses, from the route
-----------------------------

Each of the 137 pieces was compared, from the rule check's report, with
the stub windows of its own net (a one-off script in the scratch copy, not
committed): 136 lie inside the union of two or more windows of their own
net and inside no single one, and 1 (``clknet_2_1_0_clk_buffered``, M5,
0.128 um) lies partly outside every window of its net. The longest pieces
are 1.296 um of M2 between two clock-gate ``CLK`` pins of one leaf net that
sit side by side: their windows overlap, so the pass opens one region to
the net, and the router joins the two pins on M2 instead of through M6.
The rule check counts a piece as a pin-access stub only when it lies
within one pin's window, so such a join is trunk wire off M6 and M7. The
passes keep a net out of other nets' windows (no piece lies in another
net's window), but not out of the space between windows of its own pins.

The 3 router violations are all on M5 against the obstructions at a window
edge: ``Metal Spacing`` for ``clknet_leaf_80_clk_buffered`` (pass 2) and
``Metal Spacing`` with ``Lef58SpacingEndOfLine`` for
``clknet_5_19_0_clk_buffered_regs`` (pass 3). The landing check keeps the
spacing table and the edge spacing, but not the end-of-line rules of M4 and
M5 (0.04 um end to end), so it can count a landing that the router cannot
build.

What the next attempt needs, from these figures: the windows of one net
cut apart where they overlap, with an obstruction between them, so that a
net's pins join only above M5; the landing check run on those cut windows
(more tree cells may then move); and the end-of-line spacing in the
landing check.

Close-up
--------

``doc/images/trunk_closeup.png`` (``make trunk-closeup``) shows two pins
that had no landing in ``release-1.0``: on the left
``clkbuf_4_9_0_clk_buffered/A``, blocked at M6, moved one row up by 0.540 um;
on the right ``clkbuf_4_5_0_clk_buffered/A``, blocked at M5, moved one site
by 0.054 um. The black box is the pin's stub window and the black shape the
pin. The pale bands are the power wiring (M6 strap pairs red, M5 strap
pairs violet, M2 rails blue). The net's own stack and its M6 trunk are in
full colour, and other nets grey. Each stack rises inside the window and
leaves it on M6.

.. image:: ../doc/images/trunk_closeup.png

Not run
-------

* The router's design-rule check of the whole joined database
  (``TRUNK_DRC=1``): it had not ended after about 30 minutes at 35 GB on
  the joined first pass and was stopped. The violation figure above is the
  sum of the passes' own counts; a pass holds the earlier passes' wiring as
  obstructions, so it also checks its wiring against theirs.
* No signal route with held trunks, no ECO round, no [frozen] check, and no
  timing, IR, DRC or LVS on this route: step 3 missed, so step 4 was not
  started.

Run time
--------

The passes took 3,078 s of routing (51 min) at 12 threads, most of it in
the first three passes, whose nets spread over the die; peak memory was
about 16 GB a pass. The plan and the join took under a minute each.

Corrections
-----------

Two statements above were found wrong in ``trunk-passes-2``. The piece of
``clknet_2_1_0_clk_buffered`` lies in the window of another net routed in
the same pass (``clkbuf_leaf_65_clk_buffered_regs/A``), so a net did enter
another net's window. The 1.296 um of M2 on ``clknet_leaf_105_clk_buffered``
joins the load ``clkload72/A`` and the buffer output
``clkbuf_leaf_105_clk_buffered/Y``, not two clock-gate pins.
