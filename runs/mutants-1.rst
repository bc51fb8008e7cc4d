mutants-1: coverage and mutants on the RTL
==========================================

``signoff run signoff/defect_screen.toml --only coverage,mutants`` on commit
f6b932a, 4 threads, 4 min 32 s::

    PASS  coverage     3 of 3 items passed, 37 s
    PASS  mutants      2 of 2 items passed, 270 s

========================= ============= ===========
Figure                    Before        After
========================= ============= ===========
Lines covered             not measured  99.44%
Branches covered          not measured  97.80%
Mutants caught, all       19 of 30      27 of 30
Mutants caught, control   13 of 20      20 of 20
========================= ============= ===========

The survivors of the first draw got new testbench sequences: half the layer
groups logged and their state words read back around a core reset, pages of
two steps one cycle apart around a step end, every classifier setting
changed within a step, plane 0 used up in the solver, pillars on every
sector, a step end while a summary waits behind a full link, and
``DROPPED_BEATS`` driven to saturation.

Three mutants still survive and are listed as open weaknesses of the
testbench:

* survivor 3, ``rtl/update_queue.sv`` line 102: a slot's plane match stuck
  in one slot of the pending logic. No legal sequence found from the pins
  makes the scan start depend on that slot.
* survivor 21, ``rtl/update_queue.sv`` line 100: one bit of the open-step
  match inverted in slot 7.
* survivor 29, ``rtl/classifier_lane.sv`` line 448: the summary flag of
  lane 1 stuck at 1. It shows only if lane 0's summaries enter the link while
  lane 1's are held, which the pins cannot set up reliably with two lanes.
