route-7: the corner repair inside make signoff (stopped by DRT-1231)
======================================================================

Three ``make signoff NUM_CORES=12 SIGNOFF_CORES=8`` attempts ran in the
clone of ``route-6``, each after pulling the next form of the corner repair
(commits cb10804, e86196b and caf5724). The stages up to the routed
database were those of ``route-6``, which its ``make`` of commit 25a1282
had built, and no input of them changed. Each attempt stopped inside the
corner repair, in the second iteration of its first detailed route, with
the same router error::

    [INFO DRT-0199]   Number of violations = 910.
    [INFO DRT-0199]   Number of violations = 188.
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/g_entry\[1\].stored\[166\]$_DFF_P_/SI does not have access point
    Error: trunk_corners.tcl, 136 DRT-1231

No GDS, views or sign-off came from these attempts. Release 1.0 stays the
release.

The attempts
------------

The first attempt (cb10804) redid the ECO round, because its recipe
included the repair script. The round repeated ``route-6`` exactly::

    eco: after, slow: worst setup 11.85 ps, worst hold 12.54 ps
    eco: after, fast: worst setup 196.89 ps, worst hold 5.05 ps
    eco: 6 cells added, 2 resized, 16 nets routed again, 0 router violations

Its repair flagged 226 signal shapes on 74 nets, as in ``route-6``, and
blocked the four corner squares of each flagged trunk shape and of every
trunk shape within 0.5 um, 1,304 squares in all. The detailed route went
1,193 and 456 violations before it stopped on DRT-1231. The attempt took
81 min, 42 of them in the ECO round.

Commit e86196b made the repair a stage of its own, which reads the ECO
round's database (``6_eco.odb``), so that a change of the repair script
does not redo the ECO round. In this clone, ``6_eco.odb`` was copied by
hand from the first attempt's ECO output, which is the file that the new
recipe writes. The repair now blocked only the four corner squares of each
flagged trunk shape (540 squares). Commit caf5724 left open the squares on
M2 within 0.054 um of a cell's signal pin (8 of them, 532 blocked). Both
attempts went 910 and 188 violations and stopped on the same pin after 43
minutes each.

============ ======== ========= ================== ==================
Attempt      Commit   Squares   Violations, iter.  Ended
                                0 and 1
============ ======== ========= ================== ==================
1            cb10804  1,304     1,193, 456         DRT-1231, 81 min
2            e86196b  540       910, 188           DRT-1231, 43 min
3            caf5724  532       910, 188           DRT-1231, 43 min
============ ======== ========= ================== ==================

Each of the first two router iterations walks the whole die and takes
about 14 minutes at 12 threads, however few nets were removed, so one
repair round costs about 30 minutes.

Cause
-----

The pin is the scan input of an SDFHx1 flop at (192.08, 50.49) um. The
nearest flagged pair lies 1.2 um away, on M3 at (194.625, 50.90) um, and
138 of the 140 flagged pairs are on M3. No square lies near the pin, and
leaving the M2 squares near pins open changed nothing. The squares must
therefore take this pin's access points some other way. The router
computes access points once for each class of instance (master,
orientation and track offset) and shares them across the class, so a
square beside another SDFHx1 of the same class may remove them here. That
is not yet shown. The error comes only in the second iteration, when the
router first routes the pin's net again (``net12639``), because a square
or a moved wire crossed one of its wires.

A trial on the same ECO database at 8 threads applied the pin margin on M3
as well, so that 307 of the 540 squares were left open. It went 830 and
115 violations and stopped on the same pin::

    trunk_corners: round 1, 74 signal nets lose their wires, 233 corner squares blocked, 307 left open beside cell pins on M2
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/g_entry\[1\].stored\[166\]$_DFF_P_/SI does not have access point

(The print names M2, but that trial script applied the margin on every layer.)
Squares beside pins are therefore not the cause. What remains open is
that the repair clears the stored pin access before the route, as the
held trunks require, and that none of the earlier repair routes removed a
wire of this pin's net. The next step is to compute the access points of
this instance with and without the squares, and with and without the
clearing.

Cause, found from the database after the attempts
--------------------------------------------------

Two probes on ``6_eco.odb`` (scripts under the build folder, 6 threads
each) held the trunks, cleared the stored pin access as the repair does,
and ran the router's pin access alone, once without and once with the 532
squares. The flop's SI pin got the same preferred access point both times,
so the squares do not move it. The hypothesis above is therefore wrong.

The cause is in the pin's own net. The SI pin of SDFHx1 has an M2 shape,
from x = 192.545 to 192.668 um at y = 50.643 um, and ``net12639`` reaches
it by a planar M2 wire. In ``6_eco.odb`` that wire is split at
x = 192.660 um, a gcell line, into two pieces that both end there
without extension::

    path M2 ROUTED
    point_ext 192660 50643 0 ...
    point 192825 50643 ...
    path M2 ROUTED
    point_ext 192645 50643 0 ...
    point 192660 50643 ...

The router's third iteration uses worker boxes of 7 gcells with an offset
of -5, so one box edge runs along x = 192.660 um (gcell 338). When a
worker repairs a net it takes a pin from every wire end that lies on the
pin inside its box, and then keeps only those access points of the pin
that lie inside the box. The worker to the right of the line takes the SI
pin from the split point, but the pin's access points lie left of it
(x = 192.573 um), so it finds none and stops with DRT-1231. That worker
(x 192.66 to 196.65 um, y 49.02 to 53.01 um) runs only when it holds a
violation, and in these attempts the flagged pair at (194.625, 50.90) um
left one there after the second iteration. The first repair of
``route-6`` had 32 violations in its third iteration and passed, so none
of them lay in that worker. The split itself is most likely the work of the ECO
round's third iteration, which uses the same offset; that is inferred
from the offset, not shown.

A scan of ``6_eco.odb`` found 14,912 wire ends without extension on a
pin of their own net, 26 of them on a gcell line (26 nets: 14 on cell
pins, mostly M2 scan and data pins of flops, and 12 on SRAM pins). Commit
9790935 adds these nets to those that each repair round routes again, so
that no split point on a pin is left for the router's workers.

What was not run
----------------

Every figure after the ECO round: the GDS, the views, the signoff command,
the own checks and the release steps. The first form of the repair in
``route-6`` (one square each) did not meet DRT-1231, and neither did the
four-square form on 5 nets, since neither left a violation in the worker
beside the split in a third router iteration.
