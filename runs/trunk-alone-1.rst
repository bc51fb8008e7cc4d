trunk-alone-1: clock trunks routed alone
========================================

The fourth attempt at the trunk rule asked whether the trunk pieces on M2
to M5 come from the competition with the signal nets. If they did, the
trunks could be routed first, each load pin with its own via stack from M6
or M7, and then held fixed through the signal route and the ECO round. The
idea was judged on the trunk route alone, before any full detailed route.

The trunks were routed on the global-route database of run ``route-4``
(``5_1_grt.odb``, with the trunk guides lifted to M6 and M7) with the
commands of ``scripts/trunk_alone.tcl`` at 8 threads (``make trunk-alone``).
Every signal net other than the 236 trunk nets was removed, so the router
saw the cells, pins, power grid and reserved-track obstructions of the full
route and nothing else. The rule check then read that database.

Result
------

.. code-block:: text

   trunk_alone: 236 trunk nets kept, 75946 nets removed
   [INFO DRT-0199]   Number of violations = 308.   (then 5, 1, 0)
   trunk_alone: detailed route took 1579 s
   rule_check: trunk segments off M6 and M7: 1378 (pin-access stubs, not counted: 5115)
     1378 away from the pins on 227 nets, 5115 pin-access stubs on 233 nets
     length by layer: M2 171.178 um, M3 371.385 um, M4 233.190 um, M5 138.437 um
     segment clknet_5_10_0_clk_buffered_regs M4 (2.880 131.280) (10.872 131.304) length 7.968
     segment clknet_5_31_0_clk_buffered_regs M4 (183.504 131.280) (188.409 131.304) length 4.881
   rule_check: FAIL (trunk segments off M6 and M7)

=============================== ================== ==================
Trunk pieces off M6 and M7      Full route         Trunks alone
                                (``route-4``,      (this run)
                                before the ECO)
=============================== ================== ==================
Pieces counted                  1,429              1,378
Shorter than 0.6 um             1,128              1,087
2 um and longer                 31                 37
On M4 under the strap pair at   15                 16
y = 131.2 um
Pin-access stubs (not counted)  5,134              5,115
Wire on M2 to M5 (um)           935                914
=============================== ================== ==================

With no other net in its way, the router still puts 96% as many pieces off
M6 and M7. The pieces are the router's own choice of path for each trunk
net: it joins load pins that lie close together on M2 to M5 within their
pin-access guides, and where an M6 strap pair fills a routing cell row it
runs the trunk on M4 under it, exactly as in the full route. Holding this
wiring fixed through the signal route would therefore keep about 1,378
pieces, so the full detailed route with held trunks was not started.

Other forms tried
-----------------

* Signal routing layers set to M6 and M7 for the trunk route
  (``set_routing_layers -signal M6-M7``): the router gave 159 ``DRT-0255``
  errors (no path for the net in the worker) in its first iteration, and the
  run was stopped. The router cannot drop from its lowest routing layer to a
  pin on M1 through the layers below.
* The other signal nets kept, but made special so that the router skips
  them: the route converged to 0 violations in four iterations (26 min 47 s,
  peak 18.6 GB), with 828 um of trunk wire on M2 to M5 by the router's own
  count, and then the program stopped with a segmentation fault (signal 11)
  while writing the routes back, in both of two runs. No database was
  written, so the rule check could not read that route.

What limits this attempt
------------------------

The detailed router has no layer range for single nets. The global
router's clock layer range and the lifted guides only steer it, and the one
hard control, the routing layer range, applies to every net and leaves the
M1 pins out of reach. Timing and IR drop were not measured, because no full
route was made with this attempt. The full run of the head commit
(``route-5``) routes as ``route-4`` did.

The route took 26 min 19 s of routing at 8 threads and a peak of 19.6 GB,
about a third of the full route's time, because every iteration still walks
the whole die.
