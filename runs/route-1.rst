route-1: first routed database and first full sign-off run
==========================================================

``make signoff`` ran in a clean clone of commit f66dde4 on 6 threads through
the clock tree, and was started again from global route on 12 threads at
commit 285b7dc, whose flow files are the same. The sign-off step ran the
scripts of d15ae31. The placement and tree are those of ``cts-2``.

Flow
----

========================== ========== ==============================
Stage                      Time       Result
========================== ========== ==============================
Placement (3_1 to 3_5)     9 min      --
Clock tree with repair     12 min 37  clk skew 62 ps (estimate)
Global route with repair   12 min 10  overflow 0
Detailed route, 12 threads 35 min 16  0 violations, 28.9 GB peak
Final report               6 min 42   --
GDS merge                  19 s       --
========================== ========== ==============================

The router's violations by iteration were 23,265, 2,565, 1,596, 53, 3, 3
and 0, with 427,455 um of wire and 763,678 vias.

Own checks on ``6_final.odb``
-----------------------------

=============================== ======================================= ======
Check                           Figure                                  Result
=============================== ======================================= ======
Clock, SS (func and shift)      clk 197 / 220 / 246 ps, skew 48.5 ps;   pass
                                axi_aclk 251 / 254 / 258 ps, skew 6.9
Clock, FF (func and shift)      clk 124 / 147 / 175 ps, skew 50.4 ps;   pass
                                axi_aclk 154 / 156 / 160 ps, skew 6.3
Rule check, trunks off M6/M7    1,458 pieces on 220 of 236 trunk nets   fail
Rule check, reserved M7 tracks  0 (650 segments, 1,305 vias, 158        pass
                                straps, 7,347 strap vias tested)
Rule check, padding             0 of 23,305 listed cells                pass
SLVT share                      9,547 of 75,486 cells, 12.65%           pass
Utilization                     58.67% (51.95% at floorplan start)      --
Scan flush                      netlist does not compile                fail
=============================== ======================================= ======

The trunk pieces off M6 and M7 are routing, not pin access: 142 um on M2,
372 um on M3, 356 um on M4 and 455 um on M5, up to 27.7 um in one piece.
The global route guides carry them. A fresh global route of the clock-tree
database keeps the same nets on M6 and M7, while the incremental routes
after ``repair_design`` and ``repair_timing`` in the global-route step do
not apply the clock layer range. The flow now routes every net again at the
end of that step. Another 5,236 pieces within 0.25 um of a trunk's pins are
the drop to the M1 pins and are listed apart.

The scan flush and the signoff command's netlist checks stopped on the same
fault: the buffer below each clock port and its output net were both named
``clk_root`` (``axi_aclk_root``), which a Verilog netlist cannot hold::

    ERROR: Cannot add cell `\axi_aclk_root' because a signal with the same
    name was already created at .../layout/final.v:32875.7-32875.20!

The final report's SPEF lookup of those two nets failed for the same reason
(STA-1652), and sign-off's parasitics check found them without parasitics.

Sign-off
--------

``signoff run signoff/defect_screen.toml -j 8`` on this database:

.. code-block:: text

   PASS  placement, grid, lvs, corners, macros, coverage, bench, routing, design, size, lock
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim (final netlist does not load)
   FAIL  electrical   slew/func/SS: 19 pins over; worst scan_out_driver_9/Y 0.3676 ns (at most 0.32),
                      g_lane[1].u_lane/g_entry[0].entry_gate/gate_cell_clone_6/SE 0.3555 ns
         port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   FAIL  parasitics   2 of 76340 loaded nets have no or partial parasitics: axi_aclk_root, clk_root
   FAIL  slack        setup/func/SS: -0.025647 ns, u_axi_registers/remap_partners[1] to
                      u_solver/rec_data[5]; 6 of 29435 endpoints miss
                      hold/shift/SS, TT, FF: -0.020 to -0.026 ns, rst_n to u_core_reset/sync_first

Causes and fixes, in commits e7470cc, 816bca9, 0ff66e2 and c8a4375:

* Names: the port buffers' nets are now ``clk_buffered`` and
  ``axi_aclk_buffered``.
* Setup: the paths run from ``axi_aclk`` registers, which arrive at 252 ps,
  through 900 ps of solver logic to ``clk`` registers at 180 ps. The flow's
  estimates put the ``clk`` tree about 30 ps later than extraction (mean
  258 ps against 220 ps), while the ``axi_aclk`` delay chain is cell delay
  and does not move, so the balance made at the tree leaves ``axi_aclk``
  34 ps late on the routed database. Repair now works to 25 ps of setup
  slack.
* Slew: the clock gate copies are made after the placement repair, and the
  scan output drivers sit at the chains' last flops, so their nets reach
  routing with little margin. Repair now works to 80% of the slew and
  capacitance limits.
* ``scan_in[7]`` met its chain's first flop directly, because the port had
  no load when the ports were buffered. Each scan input now gets a buffer
  beside its pin.
* Hold in shift mode: ``shift.sdc`` timed ``rst_n`` as a synchronous input
  with a zero minimum delay. Shift mode now bounds both resets as
  asynchronous inputs, as functional mode does.

The checks that stopped on the netlist were run again on a scratch copy of
the database in which only the two nets were renamed (``signoff run --only
power,ir,gatesim,equiv,rtl,structure,crossings -j 4``, outside the
repository):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  structure    unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  crossings    unlisted/func: 23996 crossings with no [[crossing]] entry:
                      u_axi_registers.acc_addr[9] (axi_aclk) to u_solver.table_memory.memory.raddr_in[6] (clk) ...
   figures: power_mw=83.119 (macros 62.56), ir_drop_pct=1.709, ir_drop_mv=11.96

The power and drop are estimates, because 62.6 mW of the 83.1 mW are the
macro powers of the specification on abstract SRAM models. The two low
address bits are now listed as unread inputs, since the interface ignores
them, and the two clocks are listed as related.

The whole run also failed ``drc`` on 12 ``V7.M7.EN.1`` markers at
y = 165.86 um, at the top ends of twelve M7 straps: the grid generator stops
an M7 strap at the far edge of the last M8 strap it meets, which leaves 4 nm
of M7 past the end cut where the rule wants 11 nm. ``flow/post_pdn.tcl`` now
extends such ends by 20 nm. The clock pin slew check failed at TT on 888 of
13,930 register clock pins (up to 95 ps against 60 ps), all behind ``ICGx1``
and ``ICGx2`` gates that the arrival balancing had stepped down, so the
balancing now keeps a size floor for each load. The flow's own final report gave a static drop of
2.37% on ``VDD`` and 2.61% on ``VSS`` at SS with its default activity
(125 mW), which is not the sign-off figure.
