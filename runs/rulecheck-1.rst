rulecheck-1: manufacturability rule check
=========================================

``scripts/rule_check.tcl`` reads a database and counts the three
manufacturability rules of the specification. It exits with 1 when a count
is above zero, and with 2 when it cannot finish, for example on a missing or
unreadable file, when it finds no clock net, no reserved track or no listed
cell, or when it meets a clock load or cell it cannot classify::

    ODB_FILE=<database> openroad -exit -no_splash scripts/rule_check.tcl

It prints the first five findings of each kind. Set ``RULE_CHECK_REPORT`` to
a file name to get all of them.

How it counts
-------------

A clock net is traced back to ``clk`` or ``axi_aclk`` with ``clock_root``.
It is a leaf when it drives a register or macro clock pin, and a trunk
otherwise. Every wire segment and every patch (the router's rectangles, most
of them minimum-area fixes) that a trunk has on a layer other than M6 and M7
is counted. Vias are not. A trunk without routed wire is a failure of its
own.

Pin-access stubs are counted like any other segment. They are also listed
apart, with their lengths, so that you can judge them. A stub is a segment
or patch that lies entirely within 0.25 um of a pin of its own net. The
clock buffers have M1 pins, so a routed trunk climbs through M2 to M5 at
its pins, and the count is unlikely to reach zero unless stubs are exempted.

The reserved tracks are computed as ``flow/reserved_tracks.tcl`` computes
them. The check tests the segments, patches and via metal of every net, the
special wires and their vias, block pins, fill, and the pins and
obstructions of placed instances. A shape counts when it overlaps the band
of half the M7 width (16 nm) on either side of a reserved track's centre
line. A shape that only touches the band does not count, and the routing
obstructions on the tracks are left out.

Standard cells are sorted into rows. Any standard cell within one site
(0.054 um) to the left or right of a listed cell is a violation, unless it
is fill, decap, a tap or an endcap. Those are counted by kind and allowed.

Results
-------

The scripts ran on top of commit 8c1607a. The detailed route of the design
ended in its second iteration without writing a database, so neither
``5_2_route.odb`` nor ``6_final.odb`` existed. The check ran instead on the
design's global-route database (``5_1_grt.odb`` of ``cts-1``), and on the
flow's gcd example, which was built for this purpose with the project's
reserved track and padding hooks and routed and filled in about 80 s.

============================== ================ ====================
Figure                         defect_screen    gcd, routed
                               global route     and filled
============================== ================ ====================
Clock nets                     2,600            6
Trunk nets                     1,117            2
Trunk segments off M6 and M7   0                37
Trunk nets without wire        1,117            0
Shapes on reserved M7 tracks   0                0
Listed cells without padding   0 of 23,305      0 of 96
Exit status                    1                1
Run time                       9 s              0.4 s
============================== ================ ====================

On the global-route database the check tested 158 M7 strap shapes, 7,347
M7 strap vias and the two clock pins, and found none on a reserved track::

    rule_check: trunk nets without routed wire: 1117
    rule_check: block shapes on reserved M7 tracks: 0
      M7 shapes tested: special wire 158, special via 7347, block pin 2
    rule_check: listed cells without padding: 0

On gcd, 25 of the 37 trunk shapes are stubs, with a median of 0.037 um and
0.123 um at most. The other 12 are real detours, up to 1.19 um on M3::

    rule_check: trunk segments off M6 and M7: 37
      12 away from the pins on 2 nets, 25 pin-access stubs on 2 nets
      26 segments and 11 patches
      stub lengths: median 0.037 um, longest 0.123 um, total 1.203 um
      within one site of fill 92, decap 48, tap 0, endcap 0 (allowed)

Damage test
-----------

``tests/cases/damage_rules.tcl`` writes a damaged copy of a database and
runs the check on the original and on the copy::

    ODB_FILE=<database> DAMAGED_ODB=<copy> openroad -exit -no_splash tests/cases/damage_rules.tcl

It adds a 1 um M3 segment half-way along the longest M6 or M7 segment of a
trunk (on an unrouted database, that segment becomes the trunk's only
wire). It adds a 1 um M7 segment to a signal net on the reserved track
nearest the core centre. It moves a flop right against a logic cell that is
not itself padded, and moves the fill and decap between them left by the
flop's width. The test passes when the check exits with 1 on the copy and
each of the three counts grew by at least one. On the design it took 26 to 31 s::

    damage_rules: M3 segment on trunk clknet_0_g_lane\[0\].u_lane\/g_sector\[68\].begin_clk at (92.448 29.970), 1.000 um
    damage_rules: M7 segment on net _00_, reserved track 1591 at x = 101.840 um
    damage_rules: flop u_ingest/in_data\[223\]$_DFF_P_ moved 0.108 um right against hold18858, 0 spacer cells moved left
    damage_rules: PASS (the check fails on the damaged copy and each count grew)

============================== ========= ========= ========= =========
Count                          Design    Design    gcd       gcd
                               before    after     before    after
============================== ========= ========= ========= =========
Trunk segments off M6 and M7   0         1         37        38
Trunk nets without wire        1,117     1,116     0         0
Shapes on reserved M7 tracks   0         1         0         1
Listed cells without padding   0         1         0         1
Exit status                    1         1         1         1
============================== ========= ========= ========= =========

What was not checked
--------------------

* The design's routed wires. The trunk and reserved-track counts of the
  design are unknown until the check runs on ``6_final.odb``.
* Instance pins and obstructions on M7, since no master of the design has
  any. That code ran only in a scratch copy of the check set to M4, where it
  placed the SRAM pins and obstructions correctly, mirrored macros included.
* Special wires and vias on a reserved track, beyond a scratch copy of the
  database with a strap and a strap via added on tracks 11 and 15, which the
  check found.
* Metal fill, which the database does not have.

The 0.25 um stub window is a judgement, and it only sorts the findings.
Like the flow, the check reads the first M7 track pattern only.

On the final database of ``route-2``
------------------------------------

The check and the damage test ran again on the final database of
``route-2`` (``make rule-check``, ``make rule-damage``)::

    damage_rules: count                              before    after
    damage_rules: trunk segments off M6 and M7         1455     1456
    damage_rules: shapes on reserved M7 tracks            0        1
    damage_rules: cells without padding                   0        1
    damage_rules: PASS (the check fails on the damaged copy and each count grew)

The 1,455 trunk pieces off M6 and M7 on the undamaged database are a real
miss, listed in ``signoff/pending``. Since this record's first runs, the
5,123 pin-access stubs are listed apart and not counted, as the
specification states.
