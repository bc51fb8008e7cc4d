own-checks-1: reset four-state check, SLVT share and utilization
================================================================

The project's own short checks ran on commit f6b932a and the placed
database of ``place-1``:

====================== ======================================= ===========
Check                  Result                                  Time
====================== ======================================= ===========
``make reset-xcheck``  PASS, ID reads 0x44530002, 431 cycles   about 1 s
``slvt_share.tcl``     8,684 of 60,714 cells SLVT, 14.30%      about 1 s
                       (limit 28%)
``utilization.tcl``    54.67% after placement (51.94% at the   about 1 s
                       floorplan start)
====================== ======================================= ===========

Each was seen to fail on a bad input, in copies outside the repository:

* The reset check failed with the reset of the record link's queue count
  deleted (``rec_valid is x`` from the first cycle out of reset) and with the
  reset of ``s_axi_bvalid`` deleted (unknown during the AXI reset).
* The SLVT check failed at a limit of 10%, and on a copy of the database with
  every fourth LVT logic cell swapped to SLVT (35.69%).
* The utilization script failed at a limit of 50%, and on a missing file.

Known weakness of the reset check: with the reset of the AXI slave's state
register deleted it still passes, because Icarus sends an unknown
``case (state)`` to its default arm, which returns to idle. A four-state
check at the ports cannot see that fault; the equivalence and mutant checks
of the sign-off are what cover it.

The platform's fakeram models do not parse in Icarus (an edge-sensitive
specify path), so the script drops their specify blocks from copies in its
work folder. They hold only zero delays and timing checks.
