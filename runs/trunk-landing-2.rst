trunk-landing-2: cut windows and the complete landing check, with the tree cells moved again
============================================================================================

Steps 1 and 2 of the seventh attempt at the trunk rule. The landing check
gained the end-of-line and corner rules, every trunk pin got a window of its
own, and the placement stage and the global route ran again on the clock
tree database of ``release-1.0`` (``4_cts.odb`` of commit 8eed32a) in a
scratch copy of the project. Nothing before the clock tree changed. Code:
commit 85a6636.

The landing check, complete
---------------------------

``flow/trunk_stack.tcl`` now reads from the technology LEF, for M2 to M6,
the end-of-line spacing (``LEF58_SPACING ... ENDOFLINE``, with its
end-to-end value), the end-of-line keep-out (``LEF58_EOLKEEPOUT``) and the
convex corner spacing (``LEF58_CORNERSPACING``, read from the LEF text
because OpenDB gives its table to C++ only). Each stack shape must clear
each power shape by these rules in both directions, besides the spacing
table. The corner rule is taken as a square and the keep-out as its whole
region, both stricter than the LEF. The distance kept from the window edge
is the larger of the wide-shape spacing and the farthest reach of these
rules:

.. code-block:: text

   trunk_windows: rules M2 edge 0.031 corner 0.020 eol {25 18 20 31} keepout {25 0 13 31};
     M3 edge 0.031 corner 0.020 eol {25 18 13 31} keepout {25 0 13 31};
     M4 edge 0.072 corner 0.040 eol {25 24 40 40} keepout {25 48 24 48};
     M5 edge 0.072 corner 0.040 eol {25 24 40 40} keepout {25 48 24 48};
     M6 edge 0.072 corner 0.040 eol {38 32 40 40} keepout {50 48 32 48}

(``eol`` is width, spacing, within and end-to-end, ``keepout`` is width,
backward, side and forward extension, in database units of 1 nm.)

``make landing-blocked`` has a seventh case. It keeps the stack that the
check found for the first landed pin, lays M6 power over the window with a
hole around that stack's ``VIA56`` pad at the wide-shape spacing, and puts
a short M6 shape 0.036 um beyond the pad's end: outside the 0.032 um
minimum spacing, inside the 0.04 um end-to-end spacing and the 0.048 um
keep-out. With the end-of-line rules switched off
(``trunk_stack::end_of_line``) the pin lands through that pad, and with them
it is blocked at M6:

.. code-block:: text

   landing_blocked: axi_aclk_delay_5/A lands: ok {{102789 167751} {102789 167751} {102789 167820} {102828 167820} {102828 167824}}
   landing_blocked: shape on M2: blocked at M2, as expected
   ...
   landing_blocked: line end beyond the VIA56 pad: lands without the end-of-line rules, blocked at M6 with them, as expected
   landing_blocked: axi_aclk_delay_5 moved under the strap pair at y 163.785: blocked at M6, as expected
   landing_blocked: PASS (every known-blocked case reported)

The piece outside the windows
-----------------------------

``trunk-passes-1`` left one piece partly outside its net's windows:
``clknet_2_1_0_clk_buffered``, M5 from (87.744 145.668) to (87.768
145.820). None of that net's pins is within 1.5 um of it. The piece lies
inside the window of ``clkbuf_leaf_65_clk_buffered_regs/A`` (net
``clknet_5_15_0_clk_buffered_regs``), which was routed in the same pass:
a pass opens all of its windows to every net in it, and the router used
another net's window for a jog between M6 tracks. The record of
``trunk-passes-1`` said that no piece lay in another net's window, which was
wrong for this piece. The cause is in the pass, not in the landing model.
The fix: after routing, each pass lists every net with wire on M2 to M5
outside its own windows, and such a net is routed again alone, with only
its own windows open (``make trunk-passes``, the ``retry`` step).

One window for each pin
-----------------------

The windows are cut (way (a)). A cut keeps the router's own pin access and
the pass machinery of the sixth attempt, and it needs no proof that the
router connects to pre-built via pillars without routing again from the pin,
which way (b) would need first. Where the windows of two pins of one net
come closer than 0.1 um, both are cut across the wider of the two gaps
between the pins, at its middle, 0.1 um apart; the landing check keeps its
edge distances inside the cut windows. Nets whose windows lie less than 0.1
um apart are put into different passes. The placement stage
(``flow/trunk_clear.tcl``) searches on the cut windows: a site is taken
only where every trunk pin of the moved cell lands in its cut window and
every landed pin of the same nets whose window the move cuts still lands,
and the stage surveys again and moves what a move has blocked.

The check on ``release-1.0``'s clock tree, cut windows and all rules:

.. code-block:: text

   trunk_windows: 1495 trunk pins on 236 nets, 474 windows cut apart from their net's others, 189 without a landing (115 s)
     stopped at M2: 1
     stopped at M3: 10
     stopped at M4: 13
     stopped at M5: 42
     stopped at M6: 123

Of the 189, 155 have no landing in their uncut windows either, as in
``trunk-landing-1``, and 34 are blocked by the cuts alone. With the
end-of-line rules switched off every one of the 189 gives the same answer,
so the new rules block no pin of this placement by themselves. On the
placement of ``trunk-landing-1`` (moved for the sixth attempt's model) the
check finds 58 blocked pins, all blocked by the cuts. These counts come
from a one-off script in the scratch copy that calls ``pin_stack`` with and
without the cuts and the end-of-line rules; it is not committed.

The placement stage and the global route
----------------------------------------

The stage ran in a session of the flow on ``release-1.0``'s ``4_cts.odb``
(8 threads), and ``do-5_1_grt`` then ran on its result:

.. code-block:: text

   trunk_clear: 1495 trunk pins on 1261 cells, 189 without a landing
   trunk_clear: round 1, 189 pins without a landing on 177 cells
   trunk_clear: round 2, 1 pins without a landing on 1 cells
   trunk_clear: 178 tree cells moved, 175 cells moved aside
   trunk_clear: 177 distinct tree cells moved
   trunk_clear: tree cells moved 90.342 um in all, cells aside 380.700 um in all, 11.880 um at most
   trunk_clear: 0 trunk pins without a landing after the moves (1786 s)
   post_grt: 75263 cells, 938 clock tree cells, 13399 hold buffers
   post_grt: 1495 trunk pins, 0 without a landing

==================================== ================= =================
Figure                               trunk-landing-1   trunk-landing-2
==================================== ================= =================
Pins without a landing, release-1.0  155               189 (474 windows
                                                       cut)
Tree cells moved                     145, 59.9 um      177, 90.3 um
Largest tree cell move               1.78 um           2.21 um (median
                                                       0.49)
Cells moved aside                    135 (97 scan      175 (113 scan
                                     flops)            flops), median
                                                       1.19 um, at most
                                                       11.9 um
Pins without a landing after         0                 0, and 0 after the
                                                       global route
Setup, placement parasitics          21.9 to 22.0 ps   21.9 to 22.0 ps
Hold, placement parasitics           -49.0 to -49.0 ps -49.0 to -49.3 ps
Stage time                           1,196 s           1,786 s
Global route overflow                0                 0
Global route wire                    554,547 um        554,849 um
Cells, hold buffers after repair     75,319, 13,456    75,263, 13,399
Setup and hold after the repair      +1.9 ps, +6.4 ps  +19.4 ps, +5.2 ps
==================================== ================= =================

The moved tree cells are 68 ``BUFx16f``, 93 clock gates of six sizes, 11
``INVx1`` and 6 clock inverters. Setup and hold before the tree repair are
with placement parasitics in both corners; after the global route they are
the stage's own report with global-route parasitics (release 1.0's global
route: 75,343 cells, 13,472 hold buffers).

Not run, and weaknesses
-----------------------

* The stage takes 30 minutes, most of it in the site search around the wide
  clock gates, where each candidate site runs the landing search for the
  cell's pins and for the neighbours whose windows it cuts.
* The check starts every stack at M1, so a clock gate's ``CLK`` pin with an
  M2 shape is judged more strictly than the router needs.
* No timing beyond the global route, and no IR analysis, was run on this
  placement.
