mutants-2: bench sequences for the last three survivors
=======================================================

``signoff run signoff/defect_screen.toml --only lock,design,bench,coverage,mutants -j 4``
on the testbench of the commit that adds this record, over the RTL of 8c1607a,
4 threads, 3 min 44 s::

    PASS  bench        14 of 14 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 59 s
    PASS  mutants      2 of 2 items passed, 222 s
    figures: bench_beats_per_cycle=1 bench_scan_cycles=533 bench_page_count_latency=6 bench_cycles=9913

The mutants check reports ``30 of 30 caught`` for all mutants and ``20 of 20
caught`` for the control mutants, with no survivor notes. The draw is the
same as in ``mutants-1``, so the survivor numbers below are those of that
record.

========================= ============= ===========
Figure                    Before        After
========================= ============= ===========
Mutants caught, all       27 of 30      30 of 30
Mutants caught, control   20 of 20      20 of 20
Lines covered             99.44%        99.44%
Branches covered          97.80%        97.80%
Simulation, all ten runs  4.1 s         4.5 s
Cycles of update_queue    4,841         10,155
Cycles of ready_random    9,153         11,789
========================= ============= ===========

======== ============================================= ================ ==============
Survivor Change                                        Before           After
======== ============================================= ================ ==============
3        ``rtl/update_queue.sv`` line 102, plane of    survived         caught by
         slot 2 read as plane 0 in the plane 0 match                    update_queue
21       ``rtl/update_queue.sv`` line 100, bit 6 of    survived         caught by
         the open step inverted in the plane 2 match                    update_queue
         of slot 7
29       ``rtl/classifier_lane.sv`` line 448, lane 1   survived         caught by
         marks every record it loads as a summary                       ready_random
======== ============================================= ================ ==============

None of the three is equivalent. Each one changes when a scan may start or
when a step end is accepted, and the new sequences make that change reach the
summary records and ``STEP_OVERRUNS``.

Survivor 3
----------

With the mutant, an update of plane 2 in slot 2 whose step is the ending step
holds back the scan of plane 0. It shows only if plane 0 is still waiting for
its own updates while such an update sits in slot 2 and does not move on. The
new ``repeated_step`` sequence of the ``update_queue`` run repeats step 5
under its own number. Plane 0 drains five single-beat updates of the first
run to one fresh word, at about five cycles each. Meanwhile twelve pages of
the repeat for plane 2, whose scan has already begun, fill the queue behind
them and wait for the scan pointer at layer 200. The design starts plane 0
16 cycles late, and the mutant holds it until plane 2's pointer passes layer
200::

    ERROR cycle 5230: plane 0 scan took 499 cycles, outside 264 to 300 (5 updates queued at the step end, 0 during the scan)

Survivor 21
-----------

With the mutant, an update of plane 2 in slot 7 whose step differs from the
plane's open step in bit 6 alone holds back the scan of plane 2. Slot 7 is
the newest entry of a full queue, and the queue is full at a scan start only
while its head waits for a scan pointer. The new ``step_one_bit_away``
sequence runs once for each bit of the step. At each step end, plane
(bit mod 4) still drains five updates of its open step, and 40 single-beat
pages of the next step, which is the open step with that bit inverted, fill
the queue behind them. The head then waits for that plane's own pointer. The
design starts the scan as soon as the plane's own updates are written. In the
round for bit 6 the mutant waits for the head, which waits for the scan, so
the run hangs::

    ERROR cycle 11782: records still missing after 3000 cycles: plane 0 done, plane 1 done, plane 2 the summary, plane 3 the summary, solver done

The pages carry no fails, so the word ends the same whichever of them the
full queue loses. ``PAGES_LOGGED`` and ``UPDATE_OVERFLOWS`` are read after
every round and must add up to the pages sent.

Survivor 29
-----------

With the mutant, every record of planes 2 and 3 that enters the link counts
as that plane's summary, so a step end can be accepted while a summary of
lane 1 is still outside the link. The existing check held back a summary of
lane 0 only. The ``ready_random`` run now also keeps twenty records of plane 3
ahead of its summary with ``rec_ready`` low. It then raises ``rec_ready``
just long enough to take the summaries of planes 0 and 2, which lets the
summary of plane 1 into the link. The next step end must be ignored and
counted in ``STEP_OVERRUNS``. The mutant accepts it and scans again::

    ERROR cycle 11665: record not expected:    Layer plane 3 step 9 string 2 layers 40-40 (next expected    Layer plane 3 step 8 string 2 layers 40-40)

Other changes and limits
------------------------

The counter check after a burst that may overflow the queue is now a task
shared with the ``irregular`` run. The time-out message of ``wait_scans``
printed a number in place of its text under Verilator and is now formatted
in two parts.

The two update queue sequences rely on the slice taking about five cycles to
merge a fresh word, so that the plane is still busy when the next step's
pages arrive. If that timing changes they still pass but may no longer fill
slots 2 and 7 at the scan start. That they do was seen only in a scratch
build that printed the queue, which the bench itself cannot read. The
smallest margin is plane 1 in the repeated step, at 548 scan cycles against a
bound of 556. All ten runs also pass with ``LANES`` = 4 in a scratch build.
Only the default draw of mutants was run.
