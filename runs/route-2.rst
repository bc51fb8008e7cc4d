route-2: make signoff from a clean checkout
===========================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=8`` ran in a clean clone of commit
c8a4375 with the fixes of ``route-1``. Before the hand-off views the clone
was brought to commit 7cadc14, which adds the pin order to the views and
runs the own checks alongside the signoff command; no file that the flow
reads before that step changed between the two. The run reached GDS, the
views and a full sign-off verdict in 1 h 44 min.

Flow
----

=========================== ========= =====================================
Stage                       Time      Result
=========================== ========= =====================================
Synthesis                   1 min 55  62,332 cells
Floorplan and grid          1 min 15  79 M7 strap ends extended
Placement (3_3 to 3_5)      9 min 33  16 chains, 13,930 scan flops
Clock tree with repair      9 min 22  clk skew 96 ps (estimate)
Global route with repair    12 min 23 clk skew 72 ps, setup -16 ps
                                      (estimates), overflow 0
Detailed route, 12 threads  34 min 25 0 violations
Final report and GDS        5 min 14  --
=========================== ========= =====================================

The router's violations by iteration were 23,452, 2,458, 1,667, 58, 2, 2
and 0, with 426,369 um of wire (M2 96,229, M3 176,192, M4 87,894, M5 23,402,
M6 39,708, M7 2,944 um) and 760,437 vias.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL defect_screen (not signed off): 25 passed; failed: ir, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   slew/func/SS: 1 pins over; worst scan_out_driver_11/Y 0.3555 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.01205 ns, u_update_queue/head_step[1]$_DFFE_PP_/QN to
                      u_update_queue/slot_flags[106]$_DFFE_PP_/D; 16 of 29435 endpoints miss, by 0.1368 ns in all
                      hold/func/FF: -0.000154 ns, scan_in[6] to g_lane[0].u_lane/g_sector[1].first_layer[4]$_DFF_P_/SI
                      hold/shift/FF: the same
   FAIL  ir           drop/VSS: 2.0006 % (at most 2), 14 mV at clkbuf_4_14_0_clk_buffered (114.21, 101.52)
   PASS  drc          3 of 3 items passed (38587 markers in 16 rules that stock blocks break too)
   PASS  lvs, routing, placement, macros, grid, clocks, corners, parasitics, sdc, constrained,
         exceptions, equiv, rtl, structure, crossings, gatesim, bench, coverage, mutants, power,
         size, design, goals, lock

The run wrote ``runs/signoff.csv`` (``--record``, because no recorded
figures existed yet), which is committed as it was generated.

Own checks
----------

=============================== ======================================= ======
Check                           Figure                                  Result
=============================== ======================================= ======
Clock, SS (func and shift)      clk 201.7 / 231.8 / 271.0 ps,           pass
                                skew 69.2 ps; axi_aclk 250.0 / 254.5 /
                                258.8 ps, skew 8.8 ps
Clock, FF (func and shift)      clk 132.5 / 159.1 / 199.4 ps,           pass
                                skew 66.9 ps; axi_aclk 152.7 / 156.6 /
                                161.0 ps, skew 8.2 ps
Rule check, trunks off M6/M7    1,455 pieces on 225 of 236 trunk nets   fail
                                (5,123 pin-access stubs not counted)
Rule check, reserved M7 tracks  0 (627 segments, 1,277 vias, 237        pass
                                straps, 7,347 strap vias tested)
Rule check, padding             0 of 23,305 listed cells                pass
Scan flush                      16 chains, 13,930 scan flops            pass
SLVT share                      9,532 of 75,272 cells, 12.66%           pass
Utilization                     58.68% (51.95% at floorplan start)      --
Four-state reset check          431 clk cycles, no unknown control      pass
=============================== ======================================= ======

Against ``route-1``
-------------------

================================= ================= =================
Figure                            route-1           route-2
================================= ================= =================
Setup at SS, func                 -25.6 ps (6)      -12.1 ps (16)
Hold at FF                        met in func,      -0.15 ps (1)
                                  -26.2 ps shift
Slew pins over 320 ps at SS       19                1
Clock pin slew at TT, worst       95.4 ps (888      51.0 ps
                                  over 60)
DRC, rules stock blocks pass      12 V7.M7.EN.1     0
Static drop, VSS / VDD            not judged        2.0006% / under 2%
clk skew at SS (own check)        48.5 ps           69.2 ps
Trunk pieces off M6 and M7        1,458             1,455
================================= ================= =================

The size floors of the clock gates removed the clock pin slew misses but
raised the skew from 48.5 to 69.2 ps, because small gated groups can no
longer be slowed by a small gate. A trial with clones of at most 16
registers and lower floors stopped in hold repair at its buffer limit
(RSZ-0060) and was dropped.

Trunk layers: the global route run again after the repairs did not keep the
trunks on M6 and M7 (1,455 pieces against 1,458). A global route of this
run's clock-tree database in a session of its own still gave trunk nets M4
and M5 guides beyond their pin stacks, while the same route of the
``cts-2`` database had kept a sampled trunk on M6 and M7, so the clock layer
range is not a hard bound in the global router. Setting
``set_routing_layers -clock M6-M7`` again in that session gave the same
guides (one level-5 trunk net: 17 M4 and 3 M5 guides beyond its 14 pin
stacks). The miss stays open.

Open, each in ``signoff/pending`` with its figure: the setup and hold
misses, the one slew pin, the VSS drop, and the trunk layers. They call for
an ECO stage on this routed database (sizing, one hold buffer, the
``scan_out`` end cell at its pin) and, for the drop, wider VSS straps.
