route-10: corner squares in the detailed route, and corner edits by rule
=========================================================================

Release 1.1 reached the corner rule between held trunks and signal wires in
two stages after the ECO round: a repair that routed the flagged signal nets
again (70 min at 12 threads) and three patch edits named by their
coordinates. The edits stop on any other layout, so a changed RTL could not
be built. This run moves the guard into the detailed route and replaces the
table with a rule. The scripts are those of commit b105acd.

Corner squares in the detailed route
------------------------------------

``trunk_hold`` now blocks the squares beyond the four corners of every trunk
shape on M2 to M5 while the trunks are held, and leaves M2 squares within
0.054 um of a cell's signal pin open. On release 1.1's global-route database
and trunk records it placed these squares:

======== =======
Layer    Squares
======== =======
M2       87
M3       18,796
M4       22,532
M5       22,832
======== =======

14,325 M2 squares were left open beside signal pins. The flow's detailed
route then ran at 10 threads in a copy of the repository:

===================================== ================ ==================
Figure                                release-1.1      route-10
===================================== ================ ==================
Router violations                     0                0
Detailed route time                   71 min (12 thr.) 86.7 min (10 thr.)
Peak memory                           --               30.6 GB
Wire                                  428,821 um       421,713 um
Candidate corner shapes               226 on 74 nets   8 at 2 places
===================================== ================ ==================

The release 1.1 count is that of its ECO round's database, before the
corner repair. The two places left are a signal pin's access via and its patch beside a
trunk landing, which pin access lays without seeing the squares
(``lane_dropped_count[7]`` at 155.894, 127.062 and ``scan_flags[396]`` at
158.810, 46.836, both on M2).

Edits by rule
-------------

``flow/trunk_corner_edits.tcl`` lists the signal shapes that lie diagonally
within the corner spacing of a trunk shape, runs the router's checker in a
0.6 um box around each, and at each corner marker extends the signal shape,
then the trunk shape, along the axis whose gap already meets the spacing.
Each try is judged in a fresh OpenROAD session on a written copy. Inside the
editing session the checker still reported a marker after an edit (1 marker)
where a fresh session on the written database reported 0.

================================ ============ ===============================
Database                         Places       Result
================================ ============ ===============================
route-10 detailed route          2            both mended by extending the
                                              signal patch to the trunk
                                              shape's width
release-1.1 repaired database    2            both mended the same way
(without the coordinate table)                (M3 ``net7222`` at 101.826,
                                              95.563 and M2
                                              ``lane_dropped_count[7]``)
================================ ============ ===============================

On the edited release 1.1 database, ``signoff run --only routing -j 8``
passed (``SIGNOFF PARTIAL``, 1 passed, wire 428,820 um), so the rule finds
no corner marker left where the coordinate table was needed before. The
edits took 1.7 min.

Not run
-------

The ECO round was not run with the squares, and no full ``signoff`` run was
made on the route-10 database. Both are part of the next full build of the
changed RTL.
