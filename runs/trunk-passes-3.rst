trunk-passes-3: the trunks routed alone with every landing kept free (seventh attempt, gate met)
===============================================================================================

Step 3 of the seventh attempt, run again with the fix that
``trunk-passes-2`` pointed to: ``make trunk-passes`` on the same global
route of ``trunk-landing-2``, in the same scratch copy, at 8 threads (71
min), then ``make trunk-passes-damage`` and ``make trunk-closeup-cut``.
Code: commit 9f56d43.

The fix
-------

In ``trunk-passes-2`` the M6 trunks of passes 0 and 1 took the only M6
landing of ``clkbuf_5_19_0_clk_buffered_regs/Y``, and the router left two
markers there. The plan step now runs the landing check on the cut windows
and writes the ``VIA56`` centre of every trunk pin's landing. Each pass
obstructs the M6 pads of the landings of every pin that it does not route
(1,019 in pass 0, 1,444 in pass 3), so an earlier trunk cannot run over a
later pin's landing. The pad is 0.046 by 0.032 um, narrower than the
spacing table's wide width, so the trunks only keep the minimum spacing
from it.

.. code-block:: text

   trunk_passes: 236 trunk nets in 9 groups of 80, 82, 55, 11, 4, 1, 1, 1, 1 nets
   trunk_passes: the landing of every trunk pin kept in build/trunk_passes/landings.txt
   trunk_passes: pass 0 routed in 1231 s, 0 violations, 0 nets without wire
   trunk_passes: clknet_2_0_0_clk_buffered has 3 boxes outside its windows, first M5 80688 86788 80712 86940 1
   trunk_passes: pass 1 routed in 1441 s, 0 violations, 0 nets without wire
   trunk_passes: clknet_4_6_0_clk_buffered has 3 boxes outside its windows, first M5 95520 118148 95544 118300 12
   trunk_passes: pass 2 routed in 970 s, 0 violations, 0 nets without wire
   trunk_passes: clknet_5_23_0_clk_buffered_regs has 3 boxes outside its windows, first M5 188592 83204 188616 83356 88
   trunk_passes: pass 3 routed in 211 s, 0 violations, 0 nets without wire
   trunk_passes: pass 4 routed in 61 s, 0 violations, 0 nets without wire
   ...
   trunk_passes: 3 nets to route again alone: clknet_2_0_0_clk_buffered clknet_4_6_0_clk_buffered clknet_5_23_0_clk_buffered_regs
   trunk_passes: pass retry_0 routed in 29 s, 0 violations, 0 nets without wire
   trunk_passes: pass retry_1 routed in 30 s, 0 violations, 0 nets without wire
   trunk_passes: pass retry_2 routed in 51 s, 0 violations, 0 nets without wire
   trunk_passes: 12 passes joined, 0 router markers left in the joined wiring, 0 nets with wire on M2 to M5 outside their own windows
   trunk_passes: 1497 trunk pins on 236 nets, 0 nets not connected through their metal
   trunk_passes: PASS (every trunk pin connected, no marker left, every net inside its windows)

   rule_check: trunk segments off M6 and M7: 0 (pin-access stubs, not counted: 7929)
     0 away from the pins on 0 nets, 7929 pin-access stubs on 236 nets
     4696 segments and 3233 patches
     length by layer: M2 28.841 um, M3 69.996 um, M4 133.631 um, M5 110.377 um
     stub lengths: median 0.028 um, longest 1.101 um, total 342.845 um
   rule_check: trunk nets without routed wire: 0
   rule_check: block shapes on reserved M7 tracks: 0
   rule_check: listed cells without padding: 0
   rule_check: PASS

   make trunk-passes-damage:
     open axi_aclk: 2 parts
   trunk_passes: FAIL (1 trunk nets not connected)

Pass 3, where ``clknet_5_19_0_clk_buffered_regs`` kept its two markers
through 64 iterations before, converged to 0 in 211 s. Three nets used
another net's window in their first pass, and each stayed inside its own
windows when routed again alone.

Against the gate
----------------

=============================== ========== ================ ================ ================
Figure                          Gate       trunk-passes-1   trunk-passes-2   trunk-passes-3
=============================== ========== ================ ================ ================
Pieces off M6 and M7            0          137 on 100 nets  0                0
Router violations               0          3                2, at one pin    0
Trunk pins connected            all        1,497 of 1,497   1,497 of 1,497   1,497 of 1,497
=============================== ========== ================ ================ ================

The gate of step 3 is met. ``doc/images/trunk_cut_windows.png`` shows the
pair of ``clknet_leaf_105_clk_buffered`` from this route (see
``trunk-passes-2`` for its legend).

What follows, and what was not run
----------------------------------

The trunk route is now a stage of the flow (commit 2985de9): ``make
trunks`` after the global route, and the trunks held as special wiring of
their own nets through the detailed route of the other nets and through the
ECO round, then written back as ordinary wiring. The router stops with a
segmentation fault when it writes back the access points of the held nets'
pins unless the stored pin access is cleared first, which the stage does.
The hold was tried on 400 signal nets in a 20 um square of the die, with the
trunks of ``trunk-passes-1`` held: 0 violations after three iterations, no
trunk wired by the router, and every trunk's wire equal to its record after
the release. Not run yet:

* the detailed route of the whole design with the trunks held, the ECO
  round, and ``make signoff`` from a clean clone (step 4);
* the router's check of the whole joined database (about 35 GB); the
  violation figure is the passes' own;
* timing, IR drop, DRC and LVS on this placement.
