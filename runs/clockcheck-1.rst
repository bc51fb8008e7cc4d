clockcheck-1: clock insertion and skew of the cts-1 tree
=========================================================

The clock check was run on the global-routed database of ``cts-1``
(``5_1_grt.odb``) at both corners and in both modes, with two threads:

.. code-block:: text

   scripts/clock_check.sh .../results/asap7/defect_screen/scan/5_1_grt.odb

The database has no wires, so every run fell back to parasitics estimated
from placement with ``flow/layer_rc.tcl`` and said so. The check failed, as
it must on this tree. Each session took 27 to 45 s, and all four 2 min 20 s.

.. code-block:: text

   clock_check: no wires in the database, parasitics ESTIMATED from placement (flow/layer_rc.tcl), not extracted
   clock_check: clock     registers macros   min ps  mean ps   max ps  skew ps
   clock_check: axi_aclk        150      0    425.0    430.1    433.5      8.4
   clock_check: clk           13780     10    330.6    411.2    469.4    138.8
   clock_check: clk       latest    469.4 ps at u_ingest/in_data[2]$_DFF_P_/CLK
   clock_check: FAIL clk insertion 469.4 ps (limit 350 ps)
   clock_check: FAIL clk skew 138.8 ps (limit 80 ps)
   clock_check: FAIL slow func (3 limits missed, 0 other problems)

Figures are the late arrivals of the rising clock edge at the sinks in ps,
with the port's driving cell and the 5% late derate of the constraints
included. Limits are 350 ps insertion and 80 ps skew. A clock fails when it
misses a limit or has a sink without a rising arrival.

======= ===== ========= ===== ====================== ======== =========
Corner  Mode  Clock     Sinks Min / mean / max       Skew     Result
======= ===== ========= ===== ====================== ======== =========
SS      func  clk       13790 330.6 / 411.2 / 469.4  138.8    FAIL
SS      func  axi_aclk  150   425.0 / 430.1 / 433.5  8.4      FAIL
SS      shift clk       5292  414.0 / 436.7 / 469.4  55.5     FAIL
SS      shift axi_aclk  150   425.0 / 430.1 / 433.5  8.4      FAIL
FF      func  clk       13790 211.4 / 263.0 / 318.4  107.0    FAIL
FF      func  axi_aclk  150   251.8 / 256.1 / 259.1  7.3      PASS
FF      shift clk       5292  262.9 / 281.2 / 318.4  55.6     FAIL
FF      shift axi_aclk  150   251.8 / 256.1 / 259.1  7.3      PASS
======= ===== ========= ===== ====================== ======== =========

The ``clk`` sinks are 13,780 register clock pins and 10 macro clock pins
(four of each fakeram and both clock pins of the regfile). The SS figures of
``cts-1`` (404 ps mean, 149 ps skew) came from global-route parasitics. The
placement estimate gives 411 ps and 139 ps, the same as the ``cts-1``
figures after the tree. OpenSTA's ``report_clock_latency`` gives the same
latest sinks (469.15 ps for ``clk`` and 433.45 ps for ``axi_aclk`` on
``4_cts.odb``).

Gated flops in shift mode
-------------------------

In shift mode 8,498 of the 13,780 ``clk`` registers get no rising clock
arrival, which the check counts as a failure. They are the flops behind the
414 clock gates. ``shift.sdc`` sets ``scan_en`` to 1, which reaches the SE
pin of every ``ICGx1`` gate. The gate's Liberty has two conditional
``CLK`` to ``GCLK`` fall arcs and one rise arc without a condition. Once the
case value makes one of the conditions true, OpenSTA turns the arc without a
condition off (``report_disabled_edges`` lists ``CLK GCLK constant SE=1`` on
all 414 gates), so only the falling source edge passes the gate. The check
names this cause in its output:

.. code-block:: text

   clock_check: FAIL 8498 sinks in all have no rising clock arrival
   clock_check: FAIL 8498 sinks without a rising arrival see the falling clock edge only (look for a case constant on a clock gate)

The shift figures above therefore cover the ungated registers and the macros
only. The gate passes the clock in hardware with ``SE`` at 1, and the tree's
delays are the same in both modes, so the check now frees ``scan_en`` again
in shift mode after reading ``shift.sdc`` and says so in its output. The
signoff command times these registers by its own means.

Later tree
----------

The tree of the later ``ck`` build, run the same way on its global-routed
database, meets both limits in func mode at both corners. Shift mode fails
only on the 8,498 gated flops.

======= ===== ====================== ===== ====================== ===== ======
Corner  Mode  clk min / mean / max   Skew  axi_aclk min/mean/max  Skew  Result
======= ===== ====================== ===== ====================== ===== ======
SS      func  231.8 / 257.9 / 293.6  61.8  255.4 / 260.9 / 264.3  8.9   PASS
SS      shift 231.8 / 254.5 / 287.2  55.4  255.4 / 260.9 / 264.3  8.9   FAIL
FF      func  155.1 / 178.9 / 216.5  61.4  155.8 / 160.5 / 163.6  7.8   PASS
FF      shift 159.7 / 178.0 / 215.2  55.5  155.8 / 160.5 / 163.6  7.8   FAIL
======= ===== ====================== ===== ====================== ===== ======

The four sessions took 1 min 49 s.

With ``scan_en`` freed in shift mode, the same database passes all four
sessions (``PASS slow func``, ``PASS slow shift``, ``PASS fast func``,
``PASS fast shift``), and shift mode gives the func figures above.

Failure on a bad input
----------------------

A copy of ``4_cts.odb`` outside the repository was given three faults: the
regfile's ``rclk`` was disconnected, the clock pin of
``u_axi_registers/acc_req`` was disconnected, and six ``BUFx4`` were put
ahead of three AXI read-data flops. The SS func run caught all three:

.. code-block:: text

   clock_check: axi_aclk        149      0    425.1    433.1    577.3    152.2
   clock_check: axi_aclk  latest    577.3 ps at u_axi_registers/s_axi_rdata[16]$_DFFE_PP_/CLK
   clock_check: FAIL axi_aclk skew 152.2 ps (limit 80 ps)
   clock_check: FAIL u_solver/table_memory/memory/rclk is not connected
   clock_check: FAIL register clock pin u_axi_registers/acc_req$_SDFFE_PP0P_/CLK has no rising clock arrival

A missing database, an unknown corner or mode, and a missing argument of the
wrapper each stop with a FAIL line and a non-zero exit.

Not checked
-----------

* Extraction was not run on this design, because no routed database of it
  was available. The extraction branch was tried only on a small routed
  ASAP7 design outside the project. The platform's OpenRCX rules hold one process model and name
  no corner, so a routed run uses the same wire parasitics at SS and FF.
* The SRAM macros have only a typical Liberty view, so their clock pin loads
  are the same at both corners.
* Early arrivals, clock uncertainty and the falling edge are not measured.
