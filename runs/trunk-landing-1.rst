trunk-landing-1: a via landing for every trunk pin, and the tree cells moved clear of the straps
================================================================================================

This record covers the first two steps of the sixth attempt at the trunk
rule: a landing check of the whole via stack from a trunk pin to M6, and
the fix at the cause that ``trunk-windows-1`` found. Both ran on the clock
tree database of ``release-1.0`` (``4_cts.odb`` of commit 8eed32a), and the
global route was then run again on the moved placement. Nothing before the
clock tree changed. Code: commits dcca9e5 and 415f806.

The landing check
-----------------

``flow/trunk_stack.tcl`` decides whether a trunk pin has a landing. The
window is the pin's bounding box grown by 0.25 um, the stub window of the
rule check. A landing is a stack ``VIA12``, ``VIA23``, ``VIA34``, ``VIA45``,
``VIA56`` whose vias stand on the tracks of their layers (``VIA12`` also at
the middle of a pin shape), joined on each layer along its preferred
direction and grown to the layer's minimum area as the router grows them.
Every metal shape of the stack on M2 to M6, the M6 end of ``VIA56``
included, keeps from the power wiring of its layer the spacing that the
layer's rules ask: the minimum spacing, or on M4 to M6 the spacing table's
0.072 um beside any shape wider than the wire (the M5 and M6 straps, the
wide pads of the grid's vias). The power wiring is every rail, strap and
grid via, the M3 and M4 pads of the M2-to-M5 stacks included. The M2 to M5
shapes must also lie inside the window by the spacing of a wide shape,
because the trunk route closes the lower layers outside the windows with
wide obstructions. The search runs depth first from the pin, and it
reports the deepest layer that it reached when no stack fits.
``make trunk-landing`` runs it on ``4_cts.odb`` as a gate
(``scripts/trunk_windows.tcl`` with ``LANDING_GATE``).

The first version kept only the minimum spacing and let a shape touch the
window's edge. It found 82 blocked pins, all at M6. A trial route of the
first pass of ``make trunk-passes`` on a placement cleared by that version
ended its fourth iteration with 63 router violations: 31 between a trunk's
M5 wire and a ``VDD`` or ``VSS`` strap, most of them in the 0.072 um gap of
a strap pair where the check had found room at the minimum spacing, and 32
against the obstructions at the window edges. The check was corrected to
the spacing table and the edge spacing above, and the trial was stopped.

On ``release-1.0``'s clock tree, with the corrected check (116 s):

.. code-block:: text

   trunk_windows: 251483 power shapes on M2 to M6
   trunk_windows: 1495 trunk pins on 236 nets, 155 without a landing (116 s)
     stopped at M5: 40
     stopped at M6: 115
     blocked g_lane\[0\].u_lane/g_sector\[31\].begin_gate/gate_cell/CLK ICGx2_ASAP7_75t_L clknet_leaf_144_clk_buffered M6 (81.227 39.804)
     blocked clkbuf_4_9_0_clk_buffered/A BUFx16f_ASAP7_75t_SL clknet_2_2_0_clk_buffered M6 (111.441 55.755)
     blocked clkbuf_4_5_0_clk_buffered/A BUFx16f_ASAP7_75t_SL clknet_2_1_0_clk_buffered M5 (52.905 137.025)

155 of the 1,495 trunk pins have no landing, on 110 nets and 145 cells:
115 stop at M6, where the M6 end of every ``VIA56`` that fits meets an M6
strap pair (0.288 um straps, 0.096 um apart, every 5.4 um), and 40 at M5,
where the M5 strap pairs (0.12 um straps, 0.072 um apart, every 2.7 um)
with 0.072 um on each side leave no M5 track inside the window. No pin
stops at M2, M3 or M4.

``make landing-blocked`` (``tests/cases/landing_blocked.tcl``) shows that
the check reports pins that are known to be blocked. It takes the first
trunk pin with a landing, lays a power shape over its window on each layer
from M2 to M6 in turn, and then moves the pin's cell by whole rows under the
middle of the nearest M6 strap pair. On ``release-1.0``'s clock tree:

.. code-block:: text

   landing_blocked: axi_aclk_delay_5/A lands: ok {{102789 167751} {102789 167751} {102789 167820} {102828 167820} {102828 167824}}
   landing_blocked: shape on M2: blocked at M2, as expected
   landing_blocked: shape on M3: blocked at M3, as expected
   landing_blocked: shape on M4: blocked at M4, as expected
   landing_blocked: shape on M5: blocked at M5, as expected
   landing_blocked: shape on M6: blocked at M6, as expected
   landing_blocked: axi_aclk_delay_5 moved under the strap pair at y 163.785: blocked at M6, as expected
   landing_blocked: PASS (every known-blocked case reported)

The fix: placement, not the power grid
---------------------------------------

Every blocked pin is blocked by the M5 or M6 straps, so either the cells
move out from beside the strap pairs, or the pairs change. The placement
fix was chosen:

* The static IR drop of ``release-1.0`` is 1.698% on ``VDD`` and 1.579% on
  ``VSS`` against 2.0% (estimates on the abstract SRAM models), so 0.3% is
  left. The M5 and M6 straps carry the current between the M7 mesh and the
  rails; the M5 pitch was already halved to 2.7 um to bring a clock
  buffer's drop under 2.0% (``route-2``). Splitting the pairs, or opening
  each pair's gap to the 0.168 um (M5) or 0.176 um (M6) that one wire
  needs between two straps 0.072 um away, changes that path for the whole die, and the margin leaves
  little room to find out by trial.
* The grid is built at the floorplan, so a grid change rebuilds every
  database from the floorplan on: placement, scan stitching, the tree and
  hold repair. The placement fix keeps every database up to the clock tree
  and changes only the tree cells concerned and the cells beside them.
* The placement fix is checked by the same landing check that found the
  cause.

No new grid was built, so no IR figure or landing count of one exists.

The placement stage
-------------------

``flow/trunk_clear.tcl`` runs at the end of ``flow/post_cts.tcl``, after the
tree, its hold repair and their legalization:

* For each cell with a blocked trunk pin, in name order, it searches the
  rows within 10 rows and 150 sites for the nearest site, in its row's
  orientation, where every one of the cell's trunk pins has a landing.
* A free site seldom lies near: the tree's cells sit in the densest rows,
  beside their padded flops, and a ``BUFx16f`` needs 22 free sites and an
  ``ICGx6p67DC`` 48. With the first version of the check, no free site with
  landings lay within 10 rows and 150 sites of
  ``clkbuf_leaf_163_clk_buffered_regs`` (the nearest was 4.3 um away) or
  within 40 rows and 400 sites of one ``ICGx6p67DC`` clone. So a site may
  cover ordinary cells, which legalization then moves aside, but no tree
  cell, no cell that is not ``PLACED`` and no blockage. Each covered cell
  counts as 10 sites of distance.
* The moved tree cells and every other cell are set ``LOCKED``, and
  ``detailed_placement`` moves only the covered cells aside, with the
  product's padding. Every cell is ``PLACED`` again afterwards.
* The landing check then runs as a gate: the stage fails unless every
  trunk pin lands.
* Every cell with a trunk pin is left ``FIRM``, so that the legalization
  after the repairs of the global-route stage cannot move it back. A global
  route without this moved ``clkbuf_leaf_134_clk_buffered_regs`` back to its
  old row, under a strap pair (1 blocked pin at ``5_1_grt.odb``).
  ``flow/post_grt.tcl`` now repeats the landing gate after the global route.

The stage ran on ``release-1.0``'s ``4_cts.odb`` in an OpenROAD session of
the flow (``load_design``, the flow constraints read again, parasitics from
placement, as in ``post_cts.tcl``; run ``clear_run4`` below), and the
flow's global-route stage (``do-5_1_grt``, 8 threads) then ran on its
database:

.. code-block:: text

   clear_run: before
   worst slack max 21.9
   worst slack min -49.0
   tns max 0.0
   trunk_clear: 1495 trunk pins on 1261 cells, 155 without a landing
   trunk_clear: 145 tree cells moved, 135 cells moved aside
     moved axi_aclk_root BUFx16f_ASAP7_75t_SL (101.628 167.940) to (101.682 167.940), 0.054 um, 0 cells aside
     moved clkbuf_3_4_0_clk_buffered_regs BUFx16f_ASAP7_75t_SL (113.616 50.220) to (113.616 50.490), 0.270 um, 1 cells aside
     aside u_link/queue\[4\].word\[33\]$_DFF_P_ SDFHx1_ASAP7_75t_L (192.564 110.430) to (197.262 117.450), 11.718 um
   trunk_clear: tree cells moved 59.940 um in all, cells aside 264.060 um in all, 11.718 um at most
   trunk_clear: 0 trunk pins without a landing after the moves (1196 s)
   trunk_clear: 1261 cells with trunk pins set FIRM
   clear_run: after
   worst slack max 22.0
   worst slack min -49.0
   tns max 0.0

   post_grt: 75319 cells, 938 clock tree cells, 13456 hold buffers
   post_grt: 1495 trunk pins, 0 without a landing
   Total          3858396        731228           18.95%             0 /  0 /  0

* Moved: 145 tree cells, 59.94 um in all, median 0.270 um, at most
  1.782 um: 65 ``BUFx16f``, 67 clock gates (11 ``ICGx2``, 21 ``ICGx3``, 12
  ``ICGx5``, 6 ``ICGx6p67DC``, 17 ``ICGx8DC``), 9 ``INVx1``, 2
  ``CKINVDCx8`` and 2 ``CKINVDCx9p33``. The stage's log lists each with its
  distance.
* Moved aside: 135 ordinary cells, 97 of them scan flops, median 1.134 um,
  90% within 4.428 um, at most 11.718 um.
* Setup and hold against the database before the stage, in the same
  session, both corners, placement parasitics: worst setup slack 21.9 ps
  before and 22.0 ps after, worst hold slack -49.0 ps before and after
  (the figure that ``post_cts.tcl`` of ``release-1.0`` reports after its
  repair; the global-route stage and the ECO round repair the rest), total
  negative setup slack 0 before and after.
* Global route of the moved placement: no overflow, 554,547 um of wire,
  75,319 cells with 13,456 hold buffers (``release-1.0``: 75,343 and
  13,472), and 0 trunk pins without a landing after its repairs.
* The stage took 1,196 s (20 min), 813 s of it in the site search of the
  clock gates, whose ``CLK`` pins spread over up to 2.1 um and give the
  search wide windows. That is a weakness of the stage's run time, not of
  its result.

Weaknesses of the check
-----------------------

* Some clock gates' ``CLK`` pins (``ICGx2`` to ``ICGx8DC``) have an M2
  shape besides their M1 shapes. The check starts every stack at ``VIA12``
  on an M1 shape and builds the window from the M1 shapes alone, so for
  these pins it may report a landing missing that a stack from the M2
  shape would give, and its window is up to 0.005 um narrower than the
  rule check's. Both err towards moving a cell.
* It keeps the spacing table, the edge spacing and the minimum area, but
  not the end-of-line and corner spacing rules of M4 to M6, so it can count
  a landing that the router cannot build (run ``trunk-passes-1``: 3 router
  violations at window edges on M5).
* It does not cut apart the overlapping windows of one net, which the rule
  check needs (run ``trunk-passes-1``).

The runs were made in a scratch copy of the project with ``release-1.0``'s
build: the stage from a script that loads ``4_cts.odb``, reports the slack,
calls ``trunk_clear::run`` and writes ``4_1_cts.odb``, then the flow's
``do-5_1_grt``. The full flow runs the same procedure inside
``post_cts.tcl``.

Then
----

The trunk route in passes on this global route is recorded in
``runs/trunk-passes-1.rst``.
