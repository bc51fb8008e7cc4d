reset-random-3: window reads in the random-start reset check
=============================================================

The random-start check of ``reset-random-2`` read every register with a
reset value but left the four windows out, because their words come from
the SRAM macros and the remap register file, whose contents are not reset.
The interface still defines every window word after the core reset. Log
count and sector flag words read zero while their layer's ``valid`` bit is
clear, a layer state word reads zero, and a remap word reads zero while its
spares are free. A fault in that masking therefore passed the check.

The stimulus in ``scripts/reset_random_stimulus.sv`` now reads every window
word after the registers, in address order:

=============== ============== =========
Window          Range          Words
=============== ============== =========
Log counts      0x2000-0x3FFC  2,048
Sector flags    0x4000-0x7FFC  4,096
Layer state     0x8000-0x8FFC  1,024
Remap table     0xA000-0xA3FC  256
=============== ============== =========

Each word must read 0x00000000 with OKAY. The reads stop at the first one
that is not answered in 64 AXI cycles, as for the registers. Verilator
starts the macro models and the register file model from the seed like every
other variable (``--x-initial unique``, ``+verilator+rand+reset+2``), so each
seed reads different stored contents through the masks.

A run now records 104,635 ``clk`` cycles instead of 699. The script compares
the traces one seed at a time against seed 1, so that only two traces are
held in memory, and its per-seed time limit is raised from 30 s to 60 s. A
seed runs in about 5 s.

Results
-------

The check ran on the working tree of commit f9778ba with the changes of this
record, with Verilator 5.046 and seeds 1 to 16::

    reset_random: seed 16 completed, 104635 cycles recorded, 35 registers and 7424 window words at their reset values
    reset_random: 16 traces, 1569525 cycle pairs compared, 0 seeds differ from seed 1
    reset_random: data compared in 223770 cycle pairs with s_axi_rvalid high, 0 with rec_valid high and 0 with page_count_valid high
    reset_random: PASS (16 seeds agree in every compared cycle, 138 s)

The faults were put into clones of the repository outside it, one at a
time, and each was run with the script of commit f9778ba (before) and with
the new script (after).

============================================== ================== ===================================
Fault                                          Before             After
============================================== ================== ===================================
``valid`` mask of log count reads removed      PASS (not seen)    FAIL, 16 of 16 runs fail (2,048
(``log_slice.sv``)                                                errors each), 15 seeds differ
Free-spare mask of remap reads, half 1,        PASS (not seen)    FAIL, 16 of 16 runs fail (128
removed (``spare_solver.sv``)                                     errors each), 15 seeds differ
Reset of ``state`` in ``axi_registers.sv``     not run            FAIL, 4 of 16 runs fail and differ
deleted
============================================== ================== ===================================

The first log count word already shows the stored macro contents::

    reset_random: seed 1 failed (exit status 1, 104635 cycles recorded, ...)
      reset_random_stimulus: error at 701500 ps (clk edge 701): log counts word at 0x2000 read 0x9a96e3e8 with response 00, expected 0x00000000 OKAY
      reset_random_stimulus: FAIL (2048 errors)

and the remap fault shows at the first word of half 1::

    reset_random_stimulus: error at 101067500 ps (clk edge 101067): remap table word at 0xa004 read 0x6bc3427c with response 00, expected 0x00000000 OKAY

Open
----

* The AXI state fault is still seen in 4 of 16 seeds (9, 10, 12 and 16), the
  same seeds as in ``reset-random-2``. The other 12 seeds pass with the
  fault.
* The check was not rerun on the three deleted resets of ``reset-random-2``
  other than the AXI state.
* The layout of the release was built before this change, and its ``make
  signoff`` ran the earlier form of the check.
