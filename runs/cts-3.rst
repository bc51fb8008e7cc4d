cts-3: branch buffers of the clock tree moved to their leaves
==============================================================

The layout run of the mended RTL (``route-11``, commit 068372e) placed the
design again, and its clock tree came out with 140 ps of clk skew at SS
after the clock tree stage, against 72.1 ps at the end of release 1.1. The
latest sinks were the registers behind ``g_lane[1].u_lane/run_gate``, whose
clock path showed the cause::

    clkbuf_4_11_0_clk_buffered/Y   fanout 15, 73.8 fF    165.2 ps
    clkbuf_leaf_88_clk_buffered/A  slew 334.5 ps, wire 110.2 ps   275.4 ps
    g_lane[1].u_lane/pillar_reached[52]$_DFF_P_/CLK               360.1 ps

``clkbuf_4_11_0_clk_buffered`` stood at (113.5, 6.2), and the 15 leaf
buffers it drives around (182.5, 60.7). The tree builder puts each branch
buffer at a branch point of its H-tree. In this floorplan the branch points
of the right half fall on the macro column of slices 2 and 3 (x 116.8 to
150.7 um, y 1.1 to 127.2 um), and the buffers land at the column's left
edge. Six level-4 buffers of the clock-gate tree and eleven level-5 buffers
of the register tree stood 40 to 130 um from their leaves. Release 1.1 had
the same pattern with shorter wires (51 ps from ``clkbuf_4_15_0`` in run
``clockcheck-1``).

Fix
---

``place_branch_buffers`` in ``flow/clock_gates.tcl`` moves every tree
buffer that drives only leaf buffers to the centre of its leaves, outside
the macros with a 1 um margin (the macro boxes that touch are merged, and a
centre inside one leaves by the nearest edge), together with the tree
builder's dummy loads on its net. Buffers within 20 um of that centre
stay. ``flow/post_cts.tcl`` calls it right after the root buffers are put
back at their ports, before the macro clock buffers, the clock-gate
balance and the repair, and the repair's legalization then places the moved
buffers.

Run
---

The clock tree stage of the fixed flow ran on ``route-11``'s
``3_place.odb`` in a copy of the repository (2 threads). 26 buffers moved,
20.6 to 132.4 um (``clkbuf_4_11_0_clk_buffered`` 132.4 um to 187.5, 64.6).
Figures after the trunk landing moves, with parasitics estimated from the
placement:

================================ ================== ==================
Figure                           route-11           cts-3
================================ ================== ==================
clk at SS, min / mean / max      220.2 / 269.0 /    227.6 / 256.0 /
                                 360.2 ps           303.6 ps
clk skew at SS                   140.0 ps           76.1 ps
clk at FF, min / mean / max      148.5 / 193.2 /    152.6 / 176.7 /
                                 284.5 ps           223.2 ps
clk skew at FF                   136.0 ps           70.6 ps
axi_aclk at SS, mean and skew    284.9, 4.8 ps      258.5, 4.8 ps
Worst hold before repair (FF)    -107.6 ps          -70.9 ps
Worst hold after repair (FF)     -78.6 ps           +5.7 ps
Worst setup after repair (SS)    +19.8 ps           +24.4 ps
Hold buffers                     16,091             12,087
Cells                            77,985             73,979
================================ ================== ==================

Release 1.1 had 12,658 hold buffers after its clock tree stage. The latest
clk sinks are now slice registers (303.6 ps at
``g_slice[1].u_slice/write_flags[13]``), and the earliest stay the
sector registers of lane 0 behind the smallest clock gates (227.6 ps).

The flow's global-route stage then ran on that database (2 threads, the
stage's own repair and landing check). Figures with parasitics estimated
from the global route:

================================ ================== ==================
Figure                           route-11           cts-3
================================ ================== ==================
clk at SS, min / mean / max      214.1 / 256.9 /    220.7 / 247.0 /
                                 349.1 ps           278.8 ps
clk skew at SS                   135.0 ps           58.1 ps
clk skew at FF                   --                 54.0 ps
Worst setup (SS)                 -17.1 ps           +4.3 ps
Worst hold (FF)                  +3.9 ps            +7.2 ps
Cells, hold buffers              79,668, 17,711     74,379, 12,421
================================ ================== ==================

Release 1.1 had 75,263 cells and 13,399 hold buffers at its global route.

Not run
-------

The detailed route and sign-off of this tree were not run in this record,
and the skew figures are estimates before routing. ``route-11`` went on
with the tree without the fix.
