scanflush-1: scan shift through every chain
============================================

``scripts/scan_flush.sh`` ran on a netlist that OpenROAD wrote from the
global-route database of ``cts-1`` (``5_1_grt.odb``, stitched by
``flow/scan_stitch.tcl`` of commit 8c1607a), with that database as the second
argument. The routed ``6_final.v`` did not exist yet, so the final netlist is
not covered by this record. The netlist holds 87,488 instances, of which
4,442 are tap cells that the simulation takes as the kit's empty modules.
The runs were::

    openroad> read_db 5_1_grt.odb; write_verilog grt.v
    scripts/scan_flush.sh grt.v 5_1_grt.odb
    tests/cases/scan_break.sh grt.v
    tests/cases/scan_break.sh grt.v SE
    tests/cases/scan_break.py grt.v si_cross.v --flop FLOP --to qn:OTHER_FLOP
    scripts/scan_flush.sh si_cross.v

The script traces each chain back from ``scan_out`` through the flops' SI
pins and any buffers and inverters to ``scan_in``, and checks that every
``SDFH`` cell lies on exactly one chain, that every SE pin is fed from
``scan_en`` and that each chain has one clock port. OpenROAD traces the same
chains in the database, and the two lists must agree flop by flop. Icarus
13.0 then simulates the netlist with the kit's RVT cell models (the LVT and
SLVT cells take the model of their RVT twin) and ``scripts/icg_model.v``
for the clock gates. It shifts 1,902 cycles (twice the longest chain plus
64) at 100 MHz with ``scan_en`` high and both clocks pulsed together. For
each chain it finds the delay and polarity that match every later sample,
and that pair must equal the traced length and parity with no X after the
chain has filled::

    scan_flush: traced 16 chains, 13930 positions holding 13930 of 13930 scan flops
    scan_chains: 13930 scan flops in the database
    scan_flush: compiled at 21 s, 3 specify notes and 0 other lines in .../good/compile.log
    scan_flush: simulated at 248 s, 594 macro warnings in .../good/simulation.log
    scan_flush: database chains agree, 13930 scan flops in the database
    scan_flush: PASS (all 16 chains, 13930 scan flops)

===== ======== ===== ======= ========= ============= ======================= ======
Chain Clock    Flops Buffers Inverters Traced parity Simulated delay, parity Result
===== ======== ===== ======= ========= ============= ======================= ======
0     axi_aclk   150      30         0 true          150, true               pass
1     clk        919     591         1 true          919, true               pass
2     clk        918     533         0 true          918, true               pass
3     clk        919     313         1 true          919, true               pass
4     clk        919     518         1 true          919, true               pass
5     clk        918     808         0 true          918, true               pass
6     clk        919     771         1 true          919, true               pass
7     clk        919     732         1 true          919, true               pass
8     clk        918     918         0 true          918, true               pass
9     clk        919     361         1 true          919, true               pass
10    clk        919     242         1 true          919, true               pass
11    clk        918   1,020         0 true          918, true               pass
12    clk        919     997         1 true          919, true               pass
13    clk        919   1,433         1 true          919, true               pass
14    clk        918   1,570         0 true          918, true               pass
15    clk        919   1,399         1 true          919, true               pass
===== ======== ===== ======= ========= ============= ======================= ======

No chain showed a mismatch or an X after the fill. Of the 12,230 buffers
between flops, 12,194 are hold buffers from timing repair, and the one
inverter on each chain of odd length is the stitcher's ``scan_out`` driver.
The whole run took 249 s on a machine at a load of about 14, and about
3 minutes when it was quieter. The 594 warnings come from the platform's
SRAM models, which report an unknown address while the logic fills. The
SRAMs are off the chains.

Broken netlists
---------------

``tests/cases/scan_break.py`` writes a copy of a netlist with one pin of one
scan flop moved. ``tests/cases/scan_break.sh`` runs the flush on such a copy
and passes only when the flush fails on exactly one chain, with a structural
error and with wrong or unknown bits in the simulation. Each case was run on
the same netlist:

=========== ============================== ================================= ===========================
Case        Change                         Trace                             Simulation of the chain
=========== ============================== ================================= ===========================
SI tied     SI of chain 3 flop 721 tied    chain 3 tied to constant 0, 720   no delay matches, 803
            to 0 (``scan_break.sh``)       flops on no chain                 wrong bits
SE tied     SE of the same flop tied to 0  its shift enable is not scan_en,  405 X and 335 wrong bits
            (``scan_break.sh NETLIST SE``) chains intact
SI crossed  SI of chain 5 flop 401 moved   chain 5 reaches scan_in[9], 701   no delay matches, 708
            to the QN of chain 9 flop 701  flops on two chains, 400 on no    wrong bits
            (``scan_break.py --to qn:``)   chain
=========== ============================== ================================= ===========================

The flush exited with status 1 in all three, and the other 15 chains passed
in each. In the SE case the chain's structure is whole, so only the SE check
and the simulation see the fault.

Not checked
-----------

The simulation has no delays, so it says nothing of hold or setup on the
scan paths, which the shift mode of the timing checks covers. A race in the
clock tree would show as a shorter delay and fail the run, and none was
seen. Capture with ``scan_en`` low is not simulated. Buffers and inverters
on the chains are recognized by cell name (``BUF``, ``HB``, ``INV``,
``CKINV``), and any other cell on a chain stops the trace with an error.
Each ``scan_in`` bit toggles in one cycle of eight on average, which cuts
the run time by more than half, and every chain still sees about 240 edges.
Icarus 12 leaves the delayed signals of the kit's timing checks undriven,
and every flop then stays unknown. The script stops with an error when the
compile log shows that warning.

On the final netlist of ``route-2``
-----------------------------------

``make signoff`` ran the flush on the routed ``6_final.v`` with its
database::

    scan_flush: traced 16 chains, 13930 positions holding 13930 of 13930 scan flops
    scan_flush: simulating 1902 cycles
    scan_flush: PASS (all 16 chains, 13930 scan flops)

``tests/cases/scan_break.sh`` on the same netlist tied the SI pin of
``g_slice[1].u_slice/flags_word[102]`` to 0, and the flush failed on that
chain alone::

    3      clk    215       68         1     true    none        -        798        0  FAIL (trace broken, wrong bits, delay or parity differs)
    scan_flush: FAIL (1 of 16 chains failed, 7 structural errors)
    scan_break: PASS (the flush found the broken chain)

The first netlist of ``route-1`` did not compile, because a port buffer and
its net shared a name. That was fixed before ``route-2``.
