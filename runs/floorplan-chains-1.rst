floorplan-chains-1: scan chains in the CI floorplan check
=========================================================

``make ci-flow`` stops at global placement, but the chains are stitched
later, in the ``PRE_RESIZE_TCL`` hook of the resize step
(``flow/scan_stitch.tcl``). The database that CI checks therefore held scan
flops with their SI tied to their own QN, and no chain. The floorplan check
now stitches the chains itself, in memory, and holds them to the scan
targets of the specification. The stitched database is never written.

How the check stitches
----------------------

After its floorplan checks, ``scripts/check_floorplan.tcl`` calls
``source_step_tcl PRE RESIZE``, which is the call the resize step makes.
The hook therefore runs in the same proc frame as in the flow, on the same
``3_3_place_gp.odb`` with the same constraints loaded. ``flow/scan_stitch.tcl``
is unchanged. The stitcher writes its chain list to
``$REPORTS_DIR/scan_chains.txt``, so the check points ``REPORTS_DIR`` at
``$REPORTS_DIR/check_floorplan/`` while the hook runs, to avoid overwriting
the report of a full flow run. On the database below, that list was
byte-identical to the ``scan_chains.txt`` written by the resize step of the
same build, and the stitcher's log lines matched those of
``3_4_place_resized.log`` line for line.

Each chain is then traced from ``scan_out[i]`` back to ``scan_in[i]``.
Walking back is used because every net has exactly one driver, whereas a QN
net also fans out into the logic. The path found is the same in both
directions. A flop is entered at QN and left at SI, and buffers (``BUF``,
``HB``) and inverters (``INV``, ``CKINV``) are passed at Y and A, which is
the rule of ``scripts/scan_chains.tcl``. That script reads a database of its
own, so it cannot be sourced on the stitched block without writing it out.

The checks are:

=============================== ==============================================
Check                           Passes when
=============================== ==============================================
scan flops                      every register (a cell with a CLK pin, other
                                than buffers, inverters, clock gates and
                                macros) is an ``SDFH`` flop, and every SE
                                traces to ``scan_en``
scan chains stitched            the hook is set and runs without error
16 scan chains                  there are 16 ``scan_in`` and 16 ``scan_out``
                                ports, and each ``scan_out[i]`` traces to
                                ``scan_in[i]``
scan chain lengths              no chain is empty, and within each clock
                                domain the chain lengths differ by one at most
one clock domain per chain      the CLK pins of a chain trace to one port,
                                ``clk`` or ``axi_aclk``
every scan flop on one chain    every scan flop is traced on exactly one chain
chain ends off synchronizers    no chain's last flop is a first stage by the
                                stitcher's ``is_first_stage``, and the rule
                                matches at least one flop
chain parity                    every chain has an even number of inversions
                                (each QN and each inverter counts one)
=============================== ==============================================

Results
-------

The check ran on a copy of ``3_3_place_gp.odb`` from the build of commit
7cadc14 (``route-2``), with the logs of stages 1 to 3_3 beside it, under
the flow's Makefile as ``make ci-flow`` runs it, with two threads::

    check_floorplan: ok   scan flops                         13930 scan flops, 0 SE pins off scan_en, 0 other registers
    check_floorplan: stitching the scan chains in memory with PRE_RESIZE_TCL scan_stitch.tcl
    scan_stitch: 13930 flops in 16 chains
    check_floorplan: ok   scan chains stitched               scan_stitch.tcl in 3.0 s, the database is not written
    check_floorplan: chain  0 axi_aclk  150 flops, 150 inversions
    check_floorplan: chain  1 clk       919 flops, 920 inversions
    check_floorplan: chain  2 clk       918 flops, 918 inversions
    ...
    check_floorplan: ok   16 scan chains                     16 scan_in and 16 scan_out ports, 16 chains from scan_in to scan_out
    check_floorplan: ok   scan chain lengths                 min 150, max 919 flops; axi_aclk 150 to 150 in 1, clk 918 to 919 in 15
    check_floorplan: ok   one clock domain per chain         16 chains, each on clk or axi_aclk alone
    check_floorplan: ok   every scan flop on one chain       13930 of 13930 on one chain, 0 on none, 0 on several, 13930 traced
    check_floorplan: ok   chain ends off synchronizers       none of the 2 first stages ends a chain
    check_floorplan: ok   chain parity                       16 traced chains pass data uninverted, 10 inverters
    check_floorplan: all checks passed

The 10 inverters are the stitcher's ``scan_out`` drivers on the chains of
odd length. The two first stages are those of ``u_axi_reset`` (chain 0,
position 75) and ``u_core_reset`` (chain 6, position 492).

============================ ============= =============
Figure                       Before        After
============================ ============= =============
Checks                       12            20
Scan chains checked          none          16
Run time, two runs           35.6, 37.0 s  48.2, 50.8 s
============================ ============= =============

The chains add about 13 s, of which the stitch takes 2 to 3 s. The runs
were made one after the other at a load of 2.5 to 3.6.

A broken chain
--------------

``make chain-break`` runs ``tests/cases/chain_break.tcl``. It starts the
same check with ``PRE_RESIZE_TCL`` set to
``tests/cases/chain_break_stitch.tcl``, which sources
``flow/scan_stitch.tcl`` and then opens the SI pin of the middle flop of
chain 3. The test passes only when the check exits with 1, exactly the
three chain checks below fail, and the chain count names the opened flop::

    | chain_break: SI of g_slice\[3\].u_slice/layer_group\[3\].fresh_bits\[5\]$_SDFFE_PP0P_ left open, flop 460 of 919 on chain 3
    | check_floorplan: ok   scan chains stitched               chain_break_stitch.tcl in 1.9 s, the database is not written
    | check_floorplan: FAIL 16 scan chains                     16 scan_in and 16 scan_out ports, 15 chains from scan_in to scan_out, chain 3 meets an open SI of g_slice\[3\].u_slice/layer_group\[3\].fresh_bits\[5\]$_SDFFE_PP0P_
    | check_floorplan: ok   scan chain lengths                 min 150, max 919 flops; axi_aclk 150 to 150 in 1, clk 918 to 919 in 14
    | check_floorplan: ok   one clock domain per chain         16 chains, each on clk or axi_aclk alone
    | check_floorplan: FAIL every scan flop on one chain       13471 of 13930 on one chain, 459 on none, 0 on several, 13471 traced
    | check_floorplan: ok   chain ends off synchronizers       none of the 2 first stages ends a chain
    | check_floorplan: FAIL chain parity                       15 traced chains pass data uninverted, 9 inverters, 1 not traced
    | check_floorplan: 3 checks failed
    chain_break: PASS (the check failed on chain 3 at g_slice\[3\].u_slice/layer_group\[3\].fresh_bits\[5\]$_SDFFE_PP0P_, 17 other checks passed)

The 459 flops ahead of the open pin are on no chain. The parity of the cut
chain cannot be known, so it fails too. The whole test took 43 s.

A stitcher with ``set chains 15`` was also tried by hand, from a scratch
copy. It leaves ``scan_out[15]`` on its tie cell, and four checks failed::

    check_floorplan: FAIL 16 scan chains                     16 scan_in and 16 scan_out ports, 15 chains from scan_in to scan_out, chain 15 passes TIELOx1_ASAP7_75t_L _19__16 pin L
    check_floorplan: FAIL scan chain lengths                 min 0, max 985 flops; axi_aclk 150 to 150 in 1, clk 984 to 985 in 14
    check_floorplan: FAIL one clock domain per chain         chain 15 on no clock
    check_floorplan: FAIL chain parity                       15 traced chains pass data uninverted, 4 inverters, 1 not traced

Not checked
-----------

The check holds the chains that the resize step will stitch from this
database, not those of a later stage. The buffers that timing repair puts on
the chains, and the hold buffers of the clock tree stage, are seen only by
``make scan-flush`` on the final netlist. A chain ending on a first stage
was not provoked, since the stitcher moves such an end away. The rule
recognizes first stages by the name ``sync_first``, so a synchronizer of
another name is missed by the stitcher and the check alike. Buffers and
inverters on a chain are recognized by cell name. The balance within a
domain is the stitcher's equal stripes, which the specification does not
set as a limit.
