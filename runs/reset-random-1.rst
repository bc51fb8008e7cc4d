reset-random-1: random-start reset check
========================================

``scripts/reset_random.sh`` builds the RTL with Verilator so that every
register and memory bit starts from a value drawn from the run's seed
(``--x-initial unique --x-assign unique``, run with
``+verilator+rand+reset+2 +verilator+seed+N``). The stimulus is that of the
four-state check, used unchanged: ``scripts/reset_random.sv`` instantiates
``reset_xcheck`` and writes its control outputs to a trace once per ``clk``
cycle. Both resets are held for their minimum length (8 ``clk`` and 4
``axi_aclk`` cycles), the inputs stay quiet for 400 cycles, and then the
``ID`` register is read once. You run it with::

    make reset-random

The script fails when a run does not finish or its testbench reports an
error, and when any control output differs from seed 1 in any recorded
cycle. The recorded outputs are ``page_count_valid``, ``rec_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
``s_axi_rvalid``, ``s_axi_bresp`` and ``s_axi_rresp``, from the first
``clk`` edge after both reset pins are high (edge 9) to the end. Data
outputs are left out, because memory contents and data registers are not
reset. To show that the seeds really differ, the script also notes
``s_axi_rdata`` and ``rec_data`` before the first clock edge and fails if
two seeds give the same values.

Results
-------

The check ran on commit 96022dc with Verilator 5.046 and seeds 1 to 16. Each
run recorded 427 cycles (``clk`` edges 9 to 435), so 6,405 cycle pairs were
compared with seed 1. The good RTL passed in 29 s, of which the build with
two jobs took 28 s and the 16 runs less than 1 s::

    reset_random: 16 traces, 6405 cycle pairs compared, 0 seeds differ from seed 1
    reset_random: PASS (16 seeds agree in every compared cycle, 29 s)

The faults were put into copies of the repository outside it:

=========================================== ================ ===================================
Fault                                       reset_xcheck.sh  reset_random.sh
=========================================== ================ ===================================
Reset of ``state`` in ``axi_registers.sv``  PASS             FAIL, 5 of 16 seeds differ
deleted
Reset of ``count`` in ``record_link.sv``    FAIL             FAIL, 15 of 16 seeds differ
deleted
Reset of the eight status counters in       PASS             PASS (not seen)
``core_access.sv`` deleted
Random start turned off                     not run          FAIL, start values equal
(``+verilator+rand+reset+0``)
=========================================== ================ ===================================

Without its reset the AXI state register keeps its random value through the
reset. In seeds 3, 8, 13, 14 and 16 it is left in a state that waits for a
read response or a core access, so the slave never raises
``s_axi_arready`` for the ``ID`` read::

    reset_random: seed 3 failed (exit status 1, 677 cycles recorded, ...)
      reset_xcheck: error at 536500 ps (clk edge 536): read of 0x0000: arready not seen in 64 AXI cycles
    reset_random: seed 3 differs from seed 1 at clk edge 411: s_axi_arready 0 where seed 1 has 1
    reset_random: FAIL (5 of 16 runs failed, control outputs depend on the random start, 29 s)

With the queue count of the record link not reset, ``rec_valid`` rises
after the reset and stays high for as many cycles as the random count. The
four-state check already fails on this fault (``rec_valid is x``)::

    reset_random: seed 2 differs from seed 1 at clk edge 17: rec_valid 1 where seed 1 has 0
    reset_random: seed 6 differs from seed 1 at clk edge 12: rec_valid 0 where seed 1 has 1
    reset_random: FAIL (15 of 16 runs failed, control outputs depend on the random start, 29 s)

What is not seen
----------------

A flop without reset is found only when its value reaches one of the nine
control outputs within the stimulus. The status counters above are the
example. They are read only through AXI, and neither the data of a read nor
any access to them is in the stimulus. The same holds for the log's valid
bits and any other state that shows only in read data or in records. The
stimulus contains no AXI write, no fail beat and no step end, so faults on
those paths are not exercised.

Detection depends on the seeds. The AXI state fault shows in 5 of 16 seeds,
and only because of the ``ID`` read, since a slave waiting for a response
keeps every output low while the inputs are quiet. The seeds are fixed, so
the result repeats from run to run. Four seeds (1 to 4) would still catch
this fault through seed 3.

The simulation has two states, so it cannot see an unknown value that the
four-state check reports, and the two checks are meant to run side by side.
The platform's SRAM models assign ``'x`` to their read data while disabled,
which becomes a seed-dependent value under ``--x-assign unique``. It reaches
only data outputs. The latch in the clock gate model and the SRAM specify
blocks are the only warnings waived in the build, and any other warning
stops it.
