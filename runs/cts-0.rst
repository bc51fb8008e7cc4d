cts-0: clock tree with the stock settings
=========================================

The placed design of ``place-1`` went through the flow's clock tree step
with its stock settings, to see what the tree does before any of the
project's own clock work. The tree builder put the 424 macro clock pins on a
tree of their own, apart from the 5,282 register sinks and the 414 gated
branches::

    [INFO CTS-0011]  Clock net "clk" for macros has 424 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5282 sinks.

Timing repair after the tree then started from 145 violating endpoints, all
outputs on the east edge::

    Iter | ... |    WNS   |   StTNS    | Viol | Worst
       0*| ... | -207.650 |   -30032.2 |  145 | page_count_layer[2]

Cause: the constraints were read once, before the tree, so the output delays
count from the ideal clock edge and the tree's insertion delay lands on every
output path. The port budgets must count from the mean clock arrival at the
registers, which needs the constraints read again after the tree is built.

The run was stopped in repair. The next clock tree run reads the constraints
again after the tree (``::clock_tree_built``), hangs the macro clock pins on
the register tree, and estimates clock wires on M5.
