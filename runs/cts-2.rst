cts-2: clock gates at the leaf level
====================================

The placed database of ``cts-1`` (the same RTL, floorplan, scan chains and
placement) was taken through the clock tree and global route again with the
new clock hooks of commit f66dde4, on 4 threads, as FLOW_VARIANT ``ck``.

Cause of the misses in ``cts-1``: the tree builder treats the 414 clock gates
as macro sinks with trees of their own, builds the register tree apart, and
pads one against the other with delay buffers. Nine ``BUFx16f`` stood ahead of
the whole register tree (about 180 ps), and gated branches of four registers
had a root buffer and a second level of their own. The ``clk`` port's
``BUFx2`` driver also drove an 85 um wire to the tree's root buffer, which the
tree builder had moved to the middle of the block (70 ps at SS).

Changes (``flow/clock_gates.tcl``, ``flow/pre_cts.tcl``, ``flow/post_cts.tcl``):

* 30 gates with more than 24 registers are cloned into 200 gates, each
  driving one compact group directly. Every gate is sized by its load.
* Each clock port drives a ``BUFx16f`` below its pin, and the tree is built
  only below it (``-clk_nets``). The root buffers are put back below their
  pins after the tree.
* Each gate is resized one step a round until its registers' mean arrival is
  within 10 ps of the free registers' mean (four rounds, 126 up and 223 down
  in the first).

Trials on the placed database with placement parasitics, before the port
buffers were put back, at SS (min / mean / max, skew, ps):

======================================== ===================== =====
Trial                                    clk arrivals          skew
======================================== ===================== =====
Clones of at most 24, ICGx1 to x3        280 / 310 / 359       79
Gates moved one level up the tree        271 / 328 / 433       162
Clones of at most 16                     280 / 313 / 374       94
``BUFx24`` tree                          289 / 327 / 371       83
Clones of at most 24, ICGx2 to x5        270 / 304 / 349       78
The same, gates resized by arrival       280 / 305 / 339       59
The same, root buffer back at the port   233 / 257 / 291       58
======================================== ===================== =====

Figures of the flow run (``report_clock_tree`` in the hooks, both corners in
one session):

=================================== ================== ==================
Figure                              After tree         After global route
=================================== ================== ==================
clk at SS, min / mean / max         232 / 258 / 294    224 / 251 / 278
clk skew at SS / FF                 62 / 61 ps         54 / 51 ps
Macro clock pins at SS              239 to 276 ps      236 to 268 ps
axi_aclk at SS, mean and skew       261, 9 ps          264, 8 ps
Worst setup at SS, functional       -9.4 ps            +1.0 ps
Worst hold at FF                    -49.8 ps           +10.0 ps
Hold buffers                        9,647              10,351
Cells                               74,676             75,495
Global-route overflow               --                 0
=================================== ================== ==================

The latest registers are the record link entries and the ingest page sum
(278 ps), the earliest are log slice registers (224 ps). Hold repair after
the tree stopped at its buffer limit (RSZ-0064, 12,828 buffers inserted with
the 10 ps margin) and the repair at global route closed the rest. Most hold
buffers sit on scan paths, where consecutive flops of a chain belong to
different gated groups.

Not measured here: the routed figures at each corner and mode, which
``scripts/clock_check.sh`` reads on the final layout.
