bench-4: the four-lane build in CI
==================================

The design is built with ``LANES`` = 2, so every lane scans two planes and
``classifier_lane`` elaborates its two-plane branch. The one-plane branch
(``g_one_plane``), which only ``LANES`` = 4 elaborates, was never simulated
in CI: the signoff command runs the bench on the design as design.json
states it, coverage does not count code that parameters switch off, and
mutants are drawn from the two-lane build. A fault that ORs
``~slice_busy`` into that branch's ``begin_scan`` therefore passed every
test in CI. Earlier four-lane runs (``bench-1``, ``bench-3``) were local
Verilator builds outside CI.

Commit 1cb4086 adds ``make bench-lanes4``. ``scripts/lanes_variant.py``
copies the RTL that design.json names to ``build/lanes4`` with ``LANES`` =
4 and writes a design.json that names the copies. The signoff command then
runs the design check, the bench and coverage on that copy, with the
design file given as ``-D design_json=build/lanes4/design.json``. CI runs
it beside the other RTL checks. The bench reads the lane count from the
``ID`` register, so it runs unchanged. The fault is kept as
``tests/faults/begin_scan_one_plane.patch`` under ``[[fault]]``, so the
signoff command's fault check plants it in a copy of the project and
requires ``make bench-lanes4`` to fail on it.

Results
-------

======================================== ===================================
Run                                      Result
======================================== ===================================
f089813 with the fault, ``signoff run    design 14 of 14, bench 16 of 16:
--only design,bench`` (two lanes)        the fault passes
1cb4086, ``make bench-lanes4``           design 14 of 14, bench 16 of 16,
                                         coverage 99.45% of lines (902 of
                                         907) and 97.80% of branches (356
                                         of 364), scan 273 cycles
1cb4086, ``make bench``                  lock, design, bench 16 of 16,
(two lanes)                              coverage 99.455% and 97.849%,
                                         mutants 30 of 30 and 20 of 20
1cb4086, ``signoff run --only faults``   1 of 1 in 197 s: clean copy passes
                                         design, bench and coverage; with
                                         the fault bench passes 0 of 12
======================================== ===================================

With the fault, every one of the 12 four-lane runs fails. Most stop on a
summary of a scan that the bench never started::

    FAIL  bench        0 of 12 items passed, 91 s
    fail run/test=workload: BENCH FAIL: 8 errors in run workload, after: ERROR cycle 284: record with no scan running: Summary plane 0 step 0 cycles 263 sent 0 dropped 0 flagged 0 last 0
    fail run/test=step_order: BENCH FAIL: 8 errors in run step_order, after: ERROR cycle 73: record not expected: Adjacent plane 0 step 1 string 0 layers 0-46 (next expected    Layer plane 0 step 1 string 0 layers 40-40)

``scripts/lanes_variant.py`` was seen to fail on a copy of the RTL whose
``LANES`` default had been changed to 3 ("the LANES default line is not
found exactly once") and on one with a source file missing.

Not covered
-----------

Mutants are still drawn from the two-lane build alone, so a fault in the
one-plane branch that the bench does not catch would not show as a
survivor. Gate-level simulation, equivalence and layout are run only for
the two-lane build. The fault check is not part of CI; it runs in ``make
signoff`` and was run here alone.
