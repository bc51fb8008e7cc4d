Runs
====

``runs.csv`` holds one line per run that decided something: the stage it
reached, worst setup slack (WNS) and total negative slack (TNS) at the slow
corner, worst hold slack at the fast corner, global-route overflow, DRC count
and standard-cell area. Each line names the commit it was built from. The
records below give the cause, the fix and the figures of each.

* ``sizing-1.rst``: lane count from the first synthesis
* ``bench-1.rst``: the testbench on the RTL with four and with two lanes
* ``place-1.rst``: the first placement of the full design at 1.0 GHz
* ``mutants-1.rst``: coverage and mutants on the RTL
* ``gatesim-1.rst``: the testbench on the synthesized netlist (runs gatesim-1 and gatesim-2)
* ``own-checks-1.rst``: the four-state reset check, SLVT share and utilization
* ``cts-0.rst``: the clock tree with stock settings (stopped)
* ``cts-1.rst``: clock tree, scan chains and global route
* ``mutants-2.rst``: bench sequences that catch the last three surviving mutants
* ``scanflush-1.rst``: the scan shift simulation through every chain, and on broken chains
* ``cts-2.rst``: the clock tree with clock gates at the leaf level
* ``rulecheck-1.rst``: the manufacturability rule check and its damaged database
* ``clockcheck-1.rst``: the insertion and skew check of both clocks, and its failing inputs
* ``route-1.rst``: the first routed database and the first full sign-off run
* ``route-2.rst``: make signoff from a clean checkout, to GDS and a full verdict
* ``floorplan-chains-1.rst``: the scan chains in the CI floorplan check, and a broken chain
* ``reset-random-1.rst``: the reset check from random start states, and two deleted resets
* ``route-3.rst``: the halved M5 strap pitch, the lifted trunk guides and the ECO round
* ``route-4.rst``: one make signoff from a clean checkout, which repeats route-3
* ``trunk-alone-1.rst``: the clock trunks routed alone, the fourth attempt at the trunk rule
* ``route-5.rst``: make signoff of the head commit with the die area goal and the open M7 tracks in the abstract
* ``model-compare-1.rst``: the timing models against the block's own timing
* ``reset-random-2.rst``: the random-start reset check with a read of every register that has a reset value, and three deleted resets
* ``release-1.0.rst``: make signoff of the release commit, the release bars and four more drc draws
* ``trunk-windows-1.rst``: the trunks routed alone with M2 to M5 closed outside the pin windows, the fifth attempt at the trunk rule
* ``trunk-landing-1.rst``: the via landing check of every trunk pin, and the tree cells moved clear of the straps (sixth attempt, steps 1 and 2)
* ``trunk-passes-1.rst``: the trunks routed alone in passes over nets whose windows don't overlap (sixth attempt, step 3)
* ``trunk-landing-2.rst``: cut windows, the end-of-line and corner rules in the landing check, and the tree cells moved again (seventh attempt, steps 1 and 2)
* ``trunk-passes-2.rst``: the trunks routed alone in cut windows, with narrow obstruction strips and nets routed again alone (seventh attempt, step 3)
* ``trunk-passes-3.rst``: the same with every pin's landing kept free on M6 in the other passes, which meets the gate of step 3 (seventh attempt)
* ``route-6.rst``: make signoff with the trunk stage, whose rule check passes and whose routing fails on the corner rule between held trunks and signal wires
* ``route-7.rst``: three make signoff attempts with the corner repair after the ECO round, each stopped by the router's DRT-1231 in the repair
* ``route-8.rst``: make signoff with the repair that routes again the nets split on their own pins, which leaves 2 corner markers at signal access vias
* ``route-9.rst``: make signoff with the scripted edits of those two places, which passes the signoff command and every own check (reused clone, not a release)
* ``release-1.1.rst``: make signoff of the release commit from a clean clone, which passes the signoff command and every own check, and the release bars, drc draws and model comparison on its build
* ``reset-random-3.rst``: the random-start reset check with a read of every window word, and two masks removed
* ``route-10.rst``: corner squares in the detailed route, and corner edits by rule in place of the corner repair and the coordinate table
* ``bench-2.rst``: bench cases for the step order, the classifier copy and AXI transfers, each failing on the RTL before its mend
* ``route-11.rst``: make signoff of the mended RTL, stopped after the global route on a clock tree with 135 ps of skew
* ``cts-3.rst``: the clock tree's branch buffers moved off the macro column to their leaves, which halves the clk skew of the new placement
* ``route-12.rst``: the back end of that build, which fails sign-off on one slew left by the ECO round, and the driver sizing that mends it
* ``release-1.2.rst``: make signoff of the mended RTL from a clean clone, which passes the signoff command and every own check
* ``bench-3.rst``: a bench case for a page of the step after next during a scan, failing on release 1.2's RTL
* ``release-1.3.rst``: make signoff of the step-order mend from a clean clone, which passes the signoff command and every own check
* ``bench-4.rst``: the bench, design check and coverage on a four-lane copy of the RTL in CI, and a planted fault in the one-plane scan start that only this build shows

``signoff.csv`` holds the main figures of a full sign-off run. It is
written by ``signoff run --record`` and committed as it was generated. It
was last written by ``release-1.3``.
