route-3: grid, trunk guides and the ECO round
=============================================

``make finish NUM_CORES=10`` ran in a clean clone of commit a0f0a9f, which
halves the M5 strap pitch and lifts the trunk guides after global routing.
Before the ECO round the clone was brought to commit fd81366, which adds
``make eco``, and then to cfc1d97, which changes only ``signoff/pending``.
No file that the flow reads before the ECO round changed between them.
``make eco NUM_CORES=12`` and ``make signoff NUM_CORES=8 SIGNOFF_CORES=8``
then took the same build to GDS, the views and a full verdict. The base
database also went through ``make signoff`` once before the ECO round
existed, which gave the figures in the first column of the table at the
end.

Flow
----

=========================== ========= =====================================
Stage                       Time      Result
=========================== ========= =====================================
Synthesis                   2 min 30  62,332 cells
Floorplan and grid          1 min 32  M5 pairs every 2.7 um
Placement (3_3 to 3_5)      11 min 56 16 chains, 13,930 scan flops
Clock tree with repair      11 min 10 9,584 hold buffers
Global route with repair    15 min 8  81 trunk guides lifted, 858 via
                                      stack guides added, overflow 0
Detailed route, 10 threads  54 min 54 0 violations
Final report and GDS        6 min 15  --
ECO round, 12 threads       24 min    11 cells added, 6 resized, 39 nets
                                      routed again, 0 violations
ECO final report and GDS    5 min 44  --
=========================== ========= =====================================

The detailed route took longer than in ``route-2`` (34 min at 12 threads)
because it ran on 10 threads beside other jobs. Its violations by
iteration were 25,534, 3,332, 2,566, 75, 7, 7 and 0, with 427,941 um of
wire (M5 26,629 um, M6 40,512 um, M7 3,114 um).

ECO round
---------

``flow/eco.tcl`` read the routed database with the parasitics that the
final report had extracted from it, and found what the signoff command
had found on the same layout:

.. code-block:: text

   eco: before, slow: worst setup 2.09 ps, worst hold 8.75 ps
   eco: before, fast: worst setup 189.33 ps, worst hold 1.97 ps
   eco: before: setup TNS 0.00 ps, 40 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0051] Resized 4 instances: 2 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: 39 nets changed, 28 of them lose their wires
   eco: detailed route ended with 0 violations
   eco: after, slow: worst setup 4.43 ps, worst hold 10.94 ps
   eco: after, fast: worst setup 189.57 ps, worst hold 4.95 ps
   eco: after: setup TNS 0.00 ps, 0 slew and 0 capacitance violations

The 40 slew violations were on two kinds of net. A BUFx10 in lane 0 drove
105 loads over 15 x 12 um and reached 335 ps at SS and 350 ps at FF, and
two scan_out end cells (BUFx2) drove their wires to the south pins
(376 ps). The detailed router of the round still visits the whole die,
so it took 15 min 40 s for 39 nets, with a peak of 31.5 GB.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS defect_screen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slack       setup/func/SS  +0.004434 ns, g_lane[0].u_lane/s1_match[0]$_DFF_P_/QN to
                              g_lane[0].u_lane/g_entry[1].entry_gate/gate_cell_clone_1/ENA
               hold/func/FF   +0.004946 ns, scan_in[4] to g_slice[1].u_slice/count_word[7]$_DFF_P_/SI
               setup/shift/SS +5.4818 ns
   electrical  slew/func/SS   0 pins over; worst g_lane[0].u_lane/place7010/A 0.2972 ns (at most 0.32)
               slew/func/FF   0 pins over; worst u_update_queue/_3960_/B 0.2926 ns (at most 0.32)
   ir          drop/VDD       1.6983 % (at most 2), 11.9 mV at u_solver/table_memory/memory
               drop/VSS       1.5786 % (at most 2), 11.1 mV at u_solver/table_memory/memory
   clocks      slew/func/TT   50.598 ps (at most 60); port skew clk 17.7 ps (at most 50) at SS
   drc         3 of 3 items passed (53,610 markers in 16 rules that stock blocks break too)

The command passes, and ``make signoff`` still fails, because the project's
rule check fails on the trunk layers. The design is therefore not signed
off. Power is 83.35 mW on the workload run, an estimate, because the
macros are abstract SRAM models.

Own checks
----------

=============================== ======================================= ======
Check                           Figure                                  Result
=============================== ======================================= ======
Clock, SS (func and shift)      clk 202.8 / 232.5 / 272.5 ps,           pass
                                skew 69.7 ps; axi_aclk 250.5 / 255.1 /
                                259.4 ps, skew 8.8 ps
Clock, FF (func and shift)      clk 133.0 / 159.3 / 200.9 ps,           pass
                                skew 67.9 ps; axi_aclk 153.1 / 156.9 /
                                161.5 ps, skew 8.4 ps
Rule check, trunks off M6/M7    1,441 pieces on 228 of 236 trunk nets   fail
                                (5,120 pin-access stubs not counted)
Rule check, reserved M7 tracks  0                                       pass
Rule check, padding             0 of 23,305 listed cells                pass
Scan flush                      16 chains, 13,930 scan flops            pass
SLVT share                      9,539 of 75,345 cells, 12.66%           pass
Utilization                     58.70% (51.95% at floorplan start)      --
Four-state reset check          431 clk cycles, no unknown control      pass
Reset check from random starts  16 seeds, 6,405 cycle pairs agree       pass
=============================== ======================================= ======

Trunk layers
------------

The guide lift shortened the long trunk runs off M6 and M7, but left the
count almost as it was. The longest piece fell from 27.6 um (M5) to 7.9 um
(M4) before the ECO round, and M5 trunk wire from 277 to 142 um. Of the
1,429 pieces before the round, 1,128 are shorter than 0.6 um. They lie
within a pin's own global routing cell or between pins in neighbouring
cells, where the via stack down to a pin may jog on the lower layers and
where the guides offer those layers for pin access. The 7.9 um M4 piece
runs under an M6 guide whose routing cell row is filled by an M6 strap
pair (y = 131.19 to 131.87 um), so the detailed router left the guide.
The ECO round routed 39 nets again and moved some trunk wire back to M5
(1,441 pieces, longest 9.0 um on M5), because its router repairs
violations without regard to the guides' layers.

Against the earlier runs
------------------------

================================= ============= ============= =============
Figure                            route-2       route-3 base  route-3 ECO
================================= ============= ============= =============
Setup at SS, func                 -12.1 ps      +2.09 ps      +4.43 ps
Hold at FF                        -0.15 ps      +2.20 ps      +4.95 ps
Slew over 320 ps (SS, FF)         1, 0          36, 38        0, 0
IR drop VDD, VSS                  1.71%, 2.00%  1.70%, 1.58%  1.70%, 1.58%
clk skew at SS                    69.2 ps       69.8 ps       69.7 ps
Trunk pieces off M6 and M7        1,455         1,429         1,441
Longest trunk piece               27.6 um (M5)  7.9 um (M4)   9.0 um (M5)
Cells placed                      75,272        75,334        75,345
Verdict of the signoff command    FAIL          FAIL          PASS
================================= ============= ============= =============

What was not run: the views were written once, from the ECO database; the
drc check ran on 72 of the die's 357 windows, as it does by default.
