reset-random-2: register reads in the random-start reset check
==============================================================

The random-start check of ``reset-random-1`` saw a flop without reset only
when its value reached one of the nine control outputs. It now also reads
every register whose value after reset the interface defines, and compares
the read data across the seeds and with the documented reset value. A
missing reset of the status counters, which passed before, now fails in
every seed.

The four-state testbench ends 20 cycles after its ``ID`` read and has no room
for more accesses, so the random-start check has a stimulus of its own in
``scripts/reset_random_stimulus.sv``. It repeats the sequence of
``scripts/reset_xcheck.sv``: both resets are held for their minimum length
(8 ``clk`` and 4 ``axi_aclk`` cycles), ``page_count_valid``, ``rec_valid``
and the AXI handshake outputs must be low from ``clk`` edge 4 and
``axi_aclk`` edge 4 onwards, and the inputs stay quiet for 400 cycles. Then
the registers below are read over AXI4-Lite, one at a time in address order.
A read whose data or response differs from the reset value is an error, and
so is a read that is not answered in 64 AXI cycles. The reads stop after the
first unanswered one, because a slave that has dropped one read is not
expected to answer the next. ``scripts/reset_xcheck.sv`` is unchanged and is
still run by ``make reset-xcheck``.

``scripts/reset_random.sv`` records the nine control outputs in every
``clk`` cycle as before, and next to them ``s_axi_rdata`` in the cycles with
``s_axi_rvalid`` high, ``rec_data`` with ``rec_valid`` high, and the six
``page_count_`` outputs with ``page_count_valid`` high. The script compares
all of these with seed 1. Every trace line must have the expected number of
fields and the width of each output, otherwise the traces are not compared
and the check fails. The check of the start values that proves that the seeds
differ is kept.

Registers read
--------------

=============== ============================================== ==============
Offset          Registers                                      Reset value
=============== ============================================== ==============
0x0000          ``ID``                                         0x44530002
0x0008          ``SECTOR_BEATS``                               16
0x000C          ``SECTOR_THRESHOLD``                           64
0x0010          ``LAYER_THRESHOLD``                            512
0x0014          ``CROSS_STRINGS``                              2
0x0018          ``PILLAR_THRESHOLD``                           8
0x001C, 0x0020  ``REMAP_KINDS``, ``REMAP_PARTNERS``            0xF
0x0024          ``REMAP_REQUEST``                              0
0x0040          ``STATUS``                                     0
0x0044-0x0064   the nine status counters                       0
0x0080-0x00BC   ``SPARE_FREE``, 16 words                       0xFFFFFFFF
=============== ============================================== ==============

``ID`` is ``0x44530000 + LANES`` with the default of two lanes. ``STATUS``
reads zero because the core is out of reset, no scan has started and the
solver queue is empty. Every response must be OKAY.

The windows are not read. The interface defines their words after the core
reset as well (zero, through the layers' ``valid`` bits and the free
bitmaps), but the words come from the SRAM macros and the remap register
file, whose contents are not reset. Unlisted addresses hold no register and
are left out too.

Results
-------

The check ran on the working tree of commit 8eed32a with the changes of this
record, with Verilator 5.046 and seeds 1 to 16. Each run recorded 699 cycles
(``clk`` edges 9 to 707), so 10,485 cycle pairs were compared with seed 1, of
which 1,050 carry read data (35 reads of two ``clk`` cycles each in 15
seeds). The good RTL passed in 35 s, of which the build with two jobs took
34 s::

    reset_random: seed 16 completed, 699 cycles recorded, 35 registers at their reset values
    reset_random: 16 traces, 10485 cycle pairs compared, 0 seeds differ from seed 1
    reset_random: data compared in 1050 cycle pairs with s_axi_rvalid high, 0 with rec_valid high and 0 with page_count_valid high
    reset_random: PASS (16 seeds agree in every compared cycle, 35 s)

The faults were put into copies of the repository outside it, one at a time.
The script of commit 8eed32a was run on the same three deleted resets and
gave the results of ``reset-random-1`` again, which are the "before" column.

=========================================== ======================= ==============================
Fault                                       Before                  After
=========================================== ======================= ==============================
Reset of the eight status counters in       PASS (not seen)         FAIL, 16 of 16 runs fail,
``core_access.sv`` deleted                                          15 seeds differ from seed 1
Reset of ``state`` in ``axi_registers.sv``  FAIL, 5 of 16 runs      FAIL, 4 of 16 runs fail and
deleted                                     fail and differ         differ
Reset of ``count`` in ``record_link.sv``    FAIL, 15 of 16 runs     FAIL, 16 of 16 runs fail,
deleted                                     fail and differ         15 seeds differ from seed 1
Random start turned off                     FAIL, start values      FAIL, start values equal
(``+verilator+rand+reset+0``)               equal
``s_axi_rdata`` written with ``%0h``        not run                 FAIL, trace line not
                                                                    understood
``scripts/icg_model.v`` missing             not run                 FAIL, missing file
``verilator`` not on ``PATH``               not run                 FAIL, verilator not found
=========================================== ======================= ==============================

Without their reset the status counters keep their random start values,
since no event occurs. Each seed reads eight non-zero counters (only
``RECORDS_DROPPED`` has a reset of its own), so seed 1 fails against the
reset value and the other seeds also differ from seed 1 at the first beat of
``PAGES_LOGGED``::

    reset_random: seed 1 failed (exit status 1, 699 cycles recorded, ...)
      reset_random_stimulus: error at 495500 ps (clk edge 495): PAGES_LOGGED at 0x0044 read 0x0000ba00 with response 00, reset value 0x00000000 OKAY
      reset_random_stimulus: FAIL (8 errors)
    reset_random: seed 2 differs from seed 1 at clk edge 493: s_axi_rdata 00006557 where seed 1 has 0000ba00
    reset_random: FAIL (16 of 16 runs failed, outputs depend on the random start, 35 s)

The AXI state fault is caught as before, by the slave that never raises
``s_axi_arready`` for the ``ID`` read. It now shows in seeds 9, 10, 12 and
16 instead of 3, 8, 13, 14 and 16. Verilator draws the start value of each
variable from the seed and the variable's hierarchical name, and the design
now sits under ``reset_random.stimulus`` instead of ``reset_random.xcheck``::

    reset_random: seed 9 failed (exit status 1, 681 cycles recorded, ...)
      reset_random_stimulus: error at 537500 ps (clk edge 537): read of 0x0000: arready not seen in 64 AXI cycles
      reset_random_stimulus: FAIL (3 errors)
    reset_random: seed 9 differs from seed 1 at clk edge 411: s_axi_arready 0 where seed 1 has 1
    reset_random: FAIL (4 of 16 runs failed, outputs depend on the random start, 28 s)

With the queue count of the record link not reset, ``rec_valid`` rises after
the reset in every seed, also in seed 12 whose count allows a single
record. The records carry zeros, and ``rec_data`` was compared in 144 cycle
pairs::

    reset_random: seed 12 failed (exit status 1, 699 cycles recorded, ...)
      reset_random_stimulus: error at 12000 ps (clk edge 12): after release: rec_valid is high without traffic
      reset_random_stimulus: FAIL (1 errors)
    reset_random: seed 2 differs from seed 1 at clk edge 24: rec_valid 1 where seed 1 has 0, rec_data 0000000000000000 where seed 1 has -
    reset_random: FAIL (16 of 16 runs failed, outputs depend on the random start, 35 s)

The last three faults show that a check that cannot run fails::

    reset_random: seed 1 trace line 415 not understood: 421 0 0 0 0 0 0 1 00 00 10 - - - - - - -
    reset_random: FAIL (traces could not be compared, 32 s)
    reset_random: FAIL (missing scripts/icg_model.v)
    reset_random: FAIL (verilator not found)

What is still not seen
----------------------

The windows are not read, so a missing reset of a layer's ``valid`` or
``fresh`` bit, or of a register in the window read path, is not seen. The
stimulus still has no AXI write, no fail beat and no step end. State that
shows only when traffic arrives, such as the page that must be closed after
``rst_n`` so that beats without ``fail_first`` are dropped, is not exercised.

Both resets are released together. A reset of one domain alone, which keeps
the configuration registers across ``rst_n`` and the core state across
``axi_aresetn``, is not part of the check. Each register is read once, about
400 cycles after the release.

Detection of the AXI state fault still depends on the seeds (4 of 16), and
a renamed instance or register can move it to other seeds. Every element of
an unpacked array gets the same start value in one seed. A small model with
``logic [15:0] a [8]`` shows eight equal words, and with their reset deleted
the eight status counters read within one of each other. The words of each
SRAM and register file model are therefore alike at the start, and a read
through a pointer without reset can return the same data as through the
right one.

The sequence of ``reset_random_stimulus.sv`` is a copy of that of
``reset_xcheck.sv``, and its reset values are copied from
*Interface of the defect screening engine*, so a change to either must be carried over by hand.
The simulation has two states, and the notes of ``reset-random-1`` on the
SRAM models and the waived warnings still apply.
