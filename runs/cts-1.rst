cts-1: clock tree, scan chains and global route
===============================================

The design was placed with the 16 scan chains stitched by placement, then
taken through the clock tree with the constraints read again after the tree,
timing repair, and global route with repair, on 6 threads.

Changes against ``cts-0``:

* The constraints are read again once the tree is built, so port budgets
  count from the mean clock arrival. The output misses of ``cts-0`` are gone.
* The SRAM clock pins leave the clock before the tree and each gets a buffer
  from the nearest ungated leaf buffer's input net afterwards, so they hang
  on the register tree.
* ``axi_aclk`` came out about 300 ps ahead of ``clk`` and the AXI-to-core
  hold missed by 280 ps (8,134 hold buffers). A chain of BUFx4 at the
  ``axi_aclk`` port now balances the two mean latencies to within 12 ps.
* Clock trunks get the M6 to M7 range at global route.

=================================== ================ ===================
Figure                              After tree       After global route
=================================== ================ ===================
clk insertion at SS, min/mean/max   331 / 411 / 469  315 / 404 / 464
clk skew at SS / FF                 139 / 107 ps     149 / 108 ps
axi_aclk insertion at SS, skew      430, 8 ps        436, 8 ps
Worst setup at SS                   -6.5 ps          -44.0 ps (TNS -318)
Worst hold at FF                    -78.6 ps         +9.1 ps
Hold buffers                        11,843           15,377
Cells                               79,321           83,046
Overflow                            --               0
=================================== ================ ===================

Cause of the misses: the tree builder puts the 414 clock gates on a tree of
their own and pads the gated and free trees against each other with delay
buffers. The gated flops arrive first (315 ps) and the ingest and solver
registers last (464 ps). That skew drives most of the hold buffers. Larger
clock buffers lowered the skew on the unstitched placement (BUFx12 103 ps,
BUFx16f 93 ps, BUFx24 83 ps); level balancing, other clustering and the delay
buffer derate changed nothing. Taking out the nine delay buffers ahead of the
register tree made it worse (191 ps).

Next: build the trunk by script and run the tree builder on its tap nets, or
adjust the gated branches after the tree, to bring insertion under 350 ps and
skew under 80 ps.

Not proven: the check that trunk nets stay on M6 and M7 read no wire
lengths from the global route, so its zero count meant nothing. It now stops
with an error when it reads none, so global route fails at that hook until
the check is fixed.

Open for sign-off: with the chains stitched, ``scan_in`` and ``scan_out``
carry paths in functional mode, and the limits give them no functional
budget, so the early run's sdc check fails on a stitched database. The
stitch runs before placement repair, after the database that CI's early run
reads.
