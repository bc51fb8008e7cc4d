bench-2: step order, classifier copy and AXI transfers
=======================================================

Release 1.1's RTL lost or misplaced data in three cases that the interface
allows: a page of the next step written into a plane that had no page of
the ending step (and, with two lanes, a lane that waited on itself), a
``fail_first`` beat one cycle before a step end that loaded the next step's
classifier copy, and an AXI write or read whose valids fell with the
readies high, as the master entered reset, and still took effect. The RTL
was mended in 6f5c704, 77d5eb5 and 57e3904, and the bench got the runs and
cases below. Each was run on the RTL before the mend it checks.

Bench cases
-----------

============================== ========================================
Run and case                   What it sends
============================== ========================================
``step_order``, case A         next-step pages 1 to 2 and about 100
                               cycles after the step end, in planes with
                               no page of the ending step, both ways
                               round
``step_order``, case B         step 1 without plane 0, then one-beat
                               step-2 pages in T+1 to T+4, and the same
                               with the first step-2 page spanning T
``step_order``, interleaved    a step-2 page between two step-1 pages
                               before a late step end: across planes, on
                               one plane, on the later plane of a lane
``step_order``, fresh word     the same with the late page to a word
                               already fresh (9 layer pairs)
``settings_copy``              ``fail_first`` beats at T-2, T-1 and T as
                               the ending step's last page and as the
                               next step's first, ``LAYER_THRESHOLD``
                               rewritten after T
``reset_each``, last part      REMAP_REQUEST write, LAYER_THRESHOLD write
                               and read whose valids fall with the
                               readies high as the AXI reset starts
============================== ========================================

Results
-------

Every line below comes from the signoff command's bench at two lanes
(``signoff run --only design,bench``), with the bench of the commit that
added the case copied over the named RTL.

================== ===================================================================
RTL                Result
================== ===================================================================
release 1.1        bench 13 of 16: ``step_order`` ERROR cycle 350: record not
(0dfc390)          expected: Layer plane 1 step 1 string 2 layers 5-5;
                   ``settings_copy`` ERROR cycle 2893: record not expected: Layer
                   plane 2 step 6 string 3 layers 56-56 (the T-1 case);
                   ``reset_each`` ERROR cycle 6530: REMAP_REQUEST write that never
                   took place was answered
6f5c704            bench 15 of 16: ``step_order`` records still missing after 3000
                   cycles (lane 0 hangs in the cross-plane interleaved case)
b997d44            bench 15 of 16: ``step_order`` ERROR cycle 19121: Layer plane 1
                   step 30 string 0 layers 0-0 repeats one of step 29, so a page was
                   reported twice
00dae1e            lock, design, bench 16 of 16, coverage and mutants pass
================== ===================================================================

With the error limit of a run raised, every case of release 1.1 fails at
both lane counts: case A with the layer state reading 01 where 03 is
expected, case B with plane 0's and plane 1's summaries missing and
``STEP_OVERRUNS`` at 1 (two lanes) or step-2 records in step 1 (four lanes),
the T-1 beat in both of its forms, and the three AXI accesses. The T and
T-2 beats pass on release 1.1 too, and stay as boundary checks. On 6f5c704
with four lanes the same-plane interleave hangs. On b997d44 with four lanes
the fresh-word case passes, because there each plane has a lane of its own.

At 00dae1e all 12 runs also pass with ``LANES`` = 4 (a local Verilator
build of the same bench), and ``step_order`` passes for seeds 1 to 6 at both
lane counts. A late page that the interface lets go to either step went to
its own step at two lanes and to the next step at four.

================================= =========== ============
Figure                            mutants-2   00dae1e
================================= =========== ============
Bench runs                        10          12
Mutants caught, all               30 of 30    30 of 30
Mutants caught, control           20 of 20    20 of 20
Lines covered                     99.44%      99.5%
Branches covered                  97.80%      97.8%
Workload scan cycles              533         533
================================= =========== ============

Two mutants of the new open-step logic (``open_take`` stuck at 0, and the
``open_step`` load condition inverted) survived the bench before the
interleaved cases and are caught since.

Not run
-------

The gate-level bench on the final netlist ran with the bench of 068372e in
the layout run (``route-11``); the fresh-word cases of 00dae1e ran on the
RTL only. A late page whose records would change an existing record of
the fresh word (for example a wider Cross mask) is outside what the model
predicts, and the bench stops on it as a sequence outside the model.
