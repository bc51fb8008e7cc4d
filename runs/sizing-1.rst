sizing-1: lane count from the first synthesis
=============================================

The plan estimated about 50,000 cells with four classifier lanes and allows
two after trial synthesis. The full RTL was synthesized twice with one quick
script (Yosys ``synth``, ``dfflibmap`` and ``abc -D 1000`` on the LVT slow
corner libraries), once for each ``LANES`` value:

======== ======= ==========
LANES    Cells   Flip-flops
======== ======= ==========
4        60,376  19,454
2        45,839  13,906
======== ======= ==========

Two lanes come nearest the estimate, so ``LANES`` = 2 was set as the default
in commit 60d4800. The flow's own synthesis of that RTL (run ``place-1``)
gave 62,336 cells, because its mapping script adds buffers and the adder map
is left empty. By the same ratio four lanes would have come to about 81,000.

The log slices are three times their planned size. Each holds about 1,180
flip-flops: 512 layer state bits and three 192-bit registers (macro output,
scan data, write data). This is recorded as the main source of growth, not
changed.
