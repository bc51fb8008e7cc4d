gatesim-1: the testbench on the synthesized netlist
===================================================

``signoff run signoff/defect_screen.toml --only size,gatesim`` ran on the
flow's synthesized netlist of the RTL before commit f6b932a, with the
testbench of f6b932a::

    PASS  size         2 of 2 items passed, 25 s
    FAIL  gatesim      9 of 11 items passed, 111 s
            error final/build: files.odb: there is no file .../6_final.odb
            fail synth/test=registers: fails from seed1, seed2, seed3, ones:
            ERROR cycle 1137: read of 0008 (after a second-lane write) gave 00000006, expected 00000010
    figures: synth_cells=62327

Nine of the ten runs pass on the gate netlist from three random start states
and from all ones, so no run depends on a register value before reset. The
``registers`` run fails exactly as it did on the RTL before the
``SECTOR_BEATS`` strobe fix of f6b932a, which that netlist predates. The
final netlist does not exist yet, so its half of the check cannot run and
fails. The size check passes: 62,327 cells against 1.5 times the 100,000
planned.

The same check on the synthesized netlist of f6b932a (run ``gatesim-2``, from
the clean clone of the CI run) passed every run on it::

    ERROR gatesim      10 of 11 items passed, 116 s
            error final/build: files.odb: there is no file .../6_final.odb

The one item left is the final netlist, which is not built yet.
