bench-3: a page of the step after next during a scan
=====================================================

Release 1.2's log slice took the queue head during a scan whenever its layer
lay behind the scan pointer, whatever its step. A page of step N+2 that
ended while plane p was still scanned for step N, behind a page of step
N+1, was therefore written into the log at once. The scan of step N+1
reported it (summed with the N+1 page when both went to one word), the
layer state word read 01 after that scan, the scan of N+2 found nothing,
and when N+1 ended a block the page flagged plane p for the remap of that
block. The input needs a step end that comes after the first page of the
step after it, which the interface allows and the integration notes'
sequencer timing does not give.

Commit e424e8d takes a head behind the pointer only when it is of the open
or closing step, or while no step is open. Any other step waits at the
head of the queue for the plane's next scan, as the interface's Step order
paragraph states. The reference model already held such a page for the
next scan, so it did not change.

Bench case
----------

``step_order`` gained four cases after a core reset, with
``LAYER_THRESHOLD`` at 200. Step N has a one-beat page of 150 ones in every
plane. At T+48 after its step end (T+304 on the second plane of a lane with
two lanes) a page of step N+1 ends, to plane p, layer 5, string 0, or to the
plane two above at string 1, and in the next cycle a page of step N+2 with
210 ones to plane p, layer 5, string 0. The step end of N+1 follows the
summaries of N and ends a block, then the step end of N+2 ends the next
block. The bench reads the layer-5 log words and the state word after each
scan and the remap rows at the end, and checks every record against the
model. It fails if the N+2 page does not end inside plane p's scan after
layer 5, so a change of scan timing cannot leave the case passing without
testing anything. That guard was seen to fail on a copy of the bench with
the pages moved 600 cycles after the step end.

Results
-------

============================ ==============================================
RTL and bench                Result
============================ ==============================================
a7628bb (release 1.2), with  bench 15 of 16; ``step_order`` fails with
the bench of 43cff13         the lines below
(signoff run --only
design,bench)
a7628bb, ``LANES`` = 4       ``step_order`` fails with the same messages
(local Verilator build)
43cff13 (signoff run --only  lock, design, bench 16 of 16, coverage 99.5%
lock,design,bench,coverage,  of lines and 97.8% of branches, mutants 30 of
mutants)                     30 and 20 of 20
43cff13, ``LANES`` = 4       all 12 runs pass; ``step_order`` passes with
(local Verilator build)      seeds 1 to 4 at both lane counts
============================ ==============================================

The first errors of ``step_order`` on release 1.2's RTL::

    ERROR cycle 22899: record not expected:    Layer plane 0 step 36 string 0 layers 5-5 (next expected the summary)
    ERROR cycle 23414: solver record not expected: Remap block 3328 planes 1111 index 0 (next expected none)
    ERROR cycle 23427: read of 2028 (log counts) gave 00000168, expected 000000d2
    ERROR cycle 23511: read of 8014 (layer state) gave 00000001, expected 00000003

Release 1.2's bench stops at 8 errors in the first case (plane 0, N+1 page
to the same word). Run one at a time in a scratch copy of the bench, each
of the four cases fails on release 1.2 at both lane counts: the
other-plane cases with the state word reading 01 and remap rows of
``0d020d02`` where ``0d030d03`` is expected.

Not covered
-----------

The bench reads what the N+2 page leaves in the log after the scans, not
the cycle at which it enters the word, because window reads wait for the
scan to end. With four lanes every plane is the first of its lane, so the
plane-1 cases repeat the first-plane case on another plane.
