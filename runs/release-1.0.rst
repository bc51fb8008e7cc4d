release-1.0: make signoff of the release commit
===============================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=8`` ran once in a clean clone of
commit 8eed32a, the release commit, from the RTL through synthesis, the
flow, the ECO round and the views to the signoff command and the own checks.
Against ``route-5`` the commit adds the views step that reads back its own
parasitics (``model-compare-1``) and a flow print that counts every hold
buffer. No input of the flow's databases changed, and the routed database
has the same checksum as in ``route-4`` and ``route-5`` (``5_2_route``
c7faccc86a18fa9330fa). The ECO round made the same 11 additions and 6
resizes.

Later commits change the random-start reset check (``reset-random-2``),
the hold-buffer print after the clock tree, and documents, none of which
changes a database or a view.

After the run, ``signoff run --release`` judged the same build with its own
output folder, the drc check was drawn again with four other seeds, and
``make model-compare`` compared the new timing models with the block.

Flow
----

``make signoff`` took 253 minutes. A CI run shared the machine during
synthesis and placement, and from the views on the drc draws and the model
comparison shared it with the signoff command.

=========================== ========= =====================================
Stage                       Time      Result
=========================== ========= =====================================
Synthesis                   4 min 14  62,332 cells
Floorplan and grid          3 min 20  --
Placement (3_1 to 3_5)      16 min 47 16 chains, 13,930 scan flops
Clock tree with repair      15 min 26 12,658 hold buffers
Global route with repair    22 min 44 overflow 0, 13,472 hold buffers
Detailed route, 12 threads  80 min 12 0 violations, peak 28.8 GB
Final report and GDS        9 min     --
ECO round, 12 threads       41 min    11 cells added, 6 resized, 39 nets
                                      routed again, 0 violations, peak
                                      31.5 GB
ECO final report and GDS    11 min    --
Views, both corners         5 min 30  --
Signoff command and own     36 min    see below
checks
=========================== ========= =====================================

The ECO round ended with these lines::

    eco: after, slow: worst setup 4.43 ps, worst hold 10.94 ps
    eco: after, fast: worst setup 189.57 ps, worst hold 4.95 ps
    eco: after: setup TNS 0.00 ps, 0 slew and 0 capacitance violations
    eco: 11 cells added, 6 resized, 39 nets routed again, 0 router violations

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS defect_screen: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   goals           die_area_um2 34501 (at least 34500), 34501 (at most 34501)
   setup/func/SS   0.004434 ns (at least 0), g_lane[0].u_lane/s1_match[0]$_DFF_P_/QN to g_lane[0].u_lane/g_entry[1].entry_gate/gate_cell_clone_1/ENA
   hold/func/FF    0.004946 ns (at least 0), scan_in[4] to g_slice[1].u_slice/count_word[7]$_DFF_P_/SI
   setup/shift/SS  5.4818 ns (at least 0), s_axi_awvalid to u_axi_registers/acc_addr[2]$_DFFE_PP_/D
   slew/func/SS    0 pins over; worst g_lane[0].u_lane/place7010/A 0.2972 ns (at most 0.32)
   drop/VDD        1.6983 % (at most 2), 11.9 mV at u_solver/table_memory/memory (197.996, 18.048)
   drop/VSS        1.5786 % (at most 2), 11.1 mV at u_solver/table_memory/memory (197.996, 17.664)
   slew/func/TT    50.598 ps (at most 60), g_lane[0].u_lane/g_entry[2].stored[86]$_DFF_P_/CLK; 0 of 13930 pins over
   power total     83.35 mW on the run test=workload, mode func, corner TT
   signoff.sh: 1 failed: rule_check
   make: *** [Makefile:89: signoff] Error 1

The drc check of this run judged 72 of the die's 357 windows, as it does by
default, and passed. Power and IR drop are estimates, because the macros
are abstract SRAM models. The lock check has nothing to compare in a clone
that stands alone, so it is not applicable there. In the project's own
checkout, ``signoff run --only lock`` passed (2 of 2 items) after the run. Every figure equals that
of ``route-4`` and ``route-5``, so ``runs/signoff.csv``, which ``route-4``
wrote, still holds them.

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
Rule check, trunks off M6/M7    1,441 pieces, 5,120 pin-access stubs    fail
                                apart
Rule check, reserved M7 tracks  0                                       pass
Rule check, padding             0 of 23,305 listed cells                pass
Abstract, reserved M7 tracks    794 of 794 free over the die height     pass
Scan flush                      16 chains, 13,930 scan flops            pass
SLVT share                      9,539 of 75,345 cells, 12.66%           pass
Utilization                     58.71% (51.95% at floorplan start)      --
Four-state reset check          431 clk cycles, no unknown control      pass
                                output
Reset check from random starts  16 seeds, 6,405 cycle pairs agree       pass
=============================== ======================================= ======

The reset check from random starts is that of the release commit, which
compares the nine control outputs. The later check of ``reset-random-2``,
which also reads every register with a reset value, ran on the RTL, which
is the same, and passed.

The rule check gives the figures of ``route-4`` and ``route-5``::

    rule_check: trunk segments off M6 and M7: 1441 (pin-access stubs, not counted: 5120)
      1441 away from the pins on 228 nets, 5120 pin-access stubs on 234 nets
      length by layer: M2 152.582 um, M3 387.475 um, M4 254.718 um, M5 160.570 um
    rule_check: block shapes on reserved M7 tracks: 0
    rule_check: listed cells without padding: 0
    rule_check: FAIL (trunk segments off M6 and M7)

Release bars
------------

``signoff run signoff/defect_screen.toml --release -j 8 --out
build/signoff/release`` judged the build of the run again with the release
bars, in 31 min 24 s (peak 11.7 GB, while two drc draws ran beside it). It
passed, and its record check found every figure equal to
``runs/signoff.csv``::

    signoff 1.6d: defect_screen (block, asap7); logs in build/signoff/release
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS defect_screen: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The command keys a row of ``signoff/pending`` by design and check
(``NAME:CHECK``) and takes rows with other keys as the project's own. The
one row that stands, ``rule_check_trunks``, is such a key of the project's
own rule check, so the release verdict does not show the trunk miss. That miss stands in ``make signoff``, which failed on
it, and the design is not signed off.

A first attempt with ``--record`` added stopped at once, because the
command writes the record only in a run of its own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

DRC draws
---------

The drc check runs the kit's rule deck on a sample of the die's 357
windows of 10 um, 72 in each draw, and ``--seed`` draws another sample.
Besides the run's own draw, four draws with seeds 11 to 14 were run on the
release build, each as ``signoff run signoff/defect_screen.toml --only drc
--seed N -j 3 --out build/signoff/drcN``. Each draw is a sample, and the
command does not list its windows, so how far the five samples overlap was
not counted.

========== ========= ========== ====================== =======
Draw       Windows   Violations Stock-rule markers,    Time
                                not judged
========== ========= ========== ====================== =======
Run's own  72 of 357 0          53,610                 --
Seed 11    72 of 357 0          53,483                 39 min
Seed 12    72 of 357 0          55,353                 40 min
Seed 13    72 of 357 0          53,913                 32 min
Seed 14    72 of 357 0          53,428                 32 min
========== ========= ========== ====================== =======

Every draw passed with the same lines, for example seed 12::

    PASS  drc          3 of 3 items passed, 2389 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_128x64
            note: the deck ran on 72 of the die's 357 windows; --seed draws others
            note: 55353 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL defect_screen (not signed off): 1 passed; not run: lock, design, ...

Views
-----

``make views`` wrote these files into ``build/views`` (first 12 digits of
their SHA-1 sums). None of the views is kept in the repository.

============================= ============= ============
File                          Size, bytes   SHA-1
============================= ============= ============
``defect_screen.gds``         114,276,198   02020b88dbab
``defect_screen.lef``         124,175       991c3345dc57
``defect_screen_slow.lib``    409,499       2b0657098ed9
``defect_screen_fast.lib``    408,707       cd393d9fbe5e
``defect_screen_slow.spef``   123,473,603   6a32d054b22e
``defect_screen_fast.spef``   123,473,603   69a5016c7a2b
``defect_screen.v``           14,409,620    4713ada72dfb
``defect_screen_pins.txt``    33,528        d7e881328e3b
============================= ============= ============

``make model-compare`` on this build compared both timing models with the
block's own timing in 8 minutes. Every one of the 26 rows of each corner
equals the table of ``model-compare-1``, which was taken on the route-4
layout with views written the same way. These are the first views of a
full run whose timing models carry the wire parasitics.

Outcome
-------

One ``make signoff`` of the release commit reaches GDS, the ECO round, the
views and a full verdict in both modes, and repeats ``route-4`` and
``route-5`` in every figure. The signoff command passes, with and without
the release bars, and so does every own check but the rule check for trunk
layers. Release 1.0 is therefore handed off from this best routed database
with the trunk miss open in ``signoff/pending``, and it is not signed off.
The layout picture of the README was drawn again from this run and is
byte-identical to the committed one.

What was not run: the drc check judged five samples of 72 windows (the
run's own and four draws), not the whole die. The macros' layouts are not
in the GDS, so DRC and LVS took them as black boxes. The random-start reset
check of the release commit compares control outputs only, and its stronger
form (``reset-random-2``) was run on the same RTL, outside this run.
