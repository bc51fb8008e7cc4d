place-1: first placement at 1.0 GHz
===================================

The full RTL with ``LANES`` = 2 (commit 0c9fc04) went through synthesis,
floorplan, scan flop replacement, global and detailed placement in a clean
clone with ``make ci-flow early place`` on 6 threads, in 18 min 39 s.

Floorplan. The script sized the core from 8,757.9 um2 of cells and 8,707.8
um2 of macros at 52% and 1.2:1::

    core_size: core 200.880 x 167.400 um (620 rows), utilization 51.94%
    macro_place: west          495.1     14.0     17.06
    macro_place: channel0     1773.3     17.7     21.55
    macro_place: channel12    3548.7     35.3     43.15
    macro_place: channel3     1767.2     17.6     21.49
    macro_place: east         1359.8     24.4     29.89

Timing after detailed placement, at the slow corner with scan flops, clock
gates, 5% derates, 10% on the macros and uncertainty, ideal clocks::

    report_place: setup at the slow corner, scan_en free
    worst slack max 20.9
    report_place: setup at the slow corner, functional mode
    worst slack max 44.8
    worst slack min -16.4

The worst functional path runs from the update queue's head through a
slice's take decision and the ORed pops back to about 130 queue slot
registers (902 ps arrival). With ``scan_en`` free, the worst endpoints are
scan-enable pins that the flow's constraints give 400 ps of input delay;
those paths do not exist in either signed-off mode. Global routing estimated
no overflow on any layer (M2 29%, M3 31%, M7 0.02%).

The floorplan check passed every item (utilization, outline, macros legal,
orientation R0 MY R0 MY, 2 um halos, pins on their edges, M7 top layer, 794
reserved M7 tracks obstructed, supplies connected, check_setup clean, no
unmatched constraint), and the early sign-off run passed lock, placement
taps, sdc, constrained and exceptions.

========================== ============
Figure                     place-1
========================== ============
Synthesized cells          62,336
Placed cells (no taps)     60,723
Cell area                  18,514 um2
Utilization after place    55%
SLVT share                 14.3%
WNS / TNS (slow, func)     +44.8 / 0 ps
Hold (fast, ideal clocks)  -16.4 ps
Overflow                   0
========================== ============

Not run: clock tree, routing, hold repair, DRC and IR. The density of the
columns is uneven (ingest 19%, plane 0 channel 25%, shared channel 57%,
plane 3 channel 48%, east 42%) because with two lanes lane 0 settles in the
shared channel. The widths stand until the clock tree and hold repair show
where the cells go.
