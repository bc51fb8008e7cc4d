bench-1: the testbench on the RTL
=================================

The self-checking testbench ran on the integrated RTL through
``signoff run signoff/defect_screen.toml --only lock,design,bench``.

With ``LANES`` = 4 (commit bd28fa2) all ten runs passed in 26 s of build and
simulation::

    PASS  bench        14 of 14 items passed, 26 s
    figures: bench_beats_per_cycle=1 bench_scan_cycles=273 bench_page_count_latency=6 bench_cycles=9657

With ``LANES`` = 2 (commit 60d4800) nine runs passed and one stopped on the
testbench's own schedule check::

    fail run/test=reset_each: BENCH FAIL: 5 errors in run reset_each, after:
    ERROR cycle 1921: test sequence outside the model: slot for cycle 1895 scheduled too late
    figures: bench_beats_per_cycle=1 bench_scan_cycles=533 bench_page_count_latency=6 bench_cycles=9913

The message is the testbench refusing a sequence that its model cannot
predict: the run scheduled its accesses for a 273-cycle scan, and two lanes
take 533. The RTL was not at fault.

A first build of the testbench produced 40 MB of C++ in one function, which
the compiler had not finished after 24 minutes. The helpers were moved into a
class and all AXI traffic into one process, and the build now takes about
11 s.
