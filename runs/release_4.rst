Release run 4: clean rebuild of commit 5e1697a, stopped in the partition's route ECO
====================================================================================

``make signoff`` ran from a fresh clone of commit 5e1697a into an empty build folder at
``THREADS`` = 8, starting at 04:41 UTC. The partition reached its route ECO (stage ``5_3_eco``),
where one router violation stayed for 37 passes and moved from net to net on one spot. The run was
stopped there after 3 h 50 min, and no level reached sign-off.

Partition rebuild
-----------------

Synthesis gave 65,545 cells, as in ``part_route_9``. The clock tree stage mirrored 26,653
instances in its detailed placement, two more than in ``release_1`` and release run 3, so the
layout differs from theirs in a few cells. The main route stopped at its bound of 40 passes with
three violations, in 1 h 57 min at a peak of 27.1 GB. Release run 3 took 1 h 30 min to its bound
and kept four. The run shared the machine with two mutant checks and a CI run.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 3
     - 8
     - 16
     - 24
     - 32 to 39
   * - violations
     - 41,209
     - 1,810
     - 692
     - 24
     - 11
     - 3

All three lay within 2.2 um of each other on M3, at (24.1 to 24.4, 91.5 to 93.7) um::

   violation type: Metal Spacing   srcs: net:net12194 net:VDD   on Layer M3
   violation type: Metal Spacing   srcs: net:VSS net:net20451   on Layer M3
   violation type: Short           srcs: net:VDD net:net20451   on Layer M3

This is the spot of the end-of-line pair that the main route of release run 3 held at
(25.1, 93.5) um. The VDD and VSS straps of M5 run over it at x = 24.19 to 24.50 um, and their
stacked vias down to M2 put an M3 landing every 0.27 um of the column. Beside them stands a column
of 18 ``NOR2x1`` and ``AO221x1`` pairs (x = 24.9 to 26.1 um, y = 89.9 to 95.6 um) among
``OR3x1``, ``OA211x2`` and ``AO21x1`` cells.

Route ECO
---------

Stage ``5_3_eco`` unrouted ``net12194`` and ``net20451`` and routed them on new guides. Its first
attempt stopped on a pin without an access point (``u_halfpel_interp.captured_odd[19]$_DFF_P_/SE``,
``DRT-1231``), and the second, with that pin's net unrouted too, read 147, 94, 93, 14 and 9
violations and then one from pass 5 on. The one marker moved between nets and never cleared::

   pass 16: Metal Spacing  srcs: net:net12194 net:VDD            (24.30, 91.51) on M3
   pass 42: Short          srcs: net:_048842_ net:_051035_      (24.41, 91.53) on M3

The stage has no pass bound, and the passes grew from about 1 min to over 13 min by pass 43. The
run was stopped at 08:30 UTC in pass 43.

Trials on the routed database
-----------------------------

Both trials ran the stage on a copy of the run's ``5_2_route.odb`` at 8 threads, with the ECO's
route bounded at 20 passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial
     - Nets unrouted
     - Violations by pass
   * - the nets of every cell within 1.5 um of a marker, long nets included
     - 2 + 284
     - 2,824, 1,077, 858, 638, 576, 546, 541, 531 (stopped)
   * - the short nets (all pins within 6 um) of every cell within 0.5 um of a marker
     - 2 + 59
     - 376, 267, 192, 98, 87, 87, 59, 58, 58, 26, 25, 25, 10, 9, 8, 8, 7, 1 (stopped after pass 17, at 10:10 UTC)

Neither trial cleared the spot faster than the stage as committed, which reached one violation in
five passes. Rerouting whole nets brought in new violations along their length, and with the short
nets alone the route needed 17 passes to come down to one violation. Both changes were left
out of the flow.

The cause is the spot itself, and it recurs in every clean rebuild: the pins of a dense column of
small cells stand beside a column of M3 landings that the router cannot move. The next run keeps
the cells' density down beside the stacked vias of that strap pair at placement, so that the
route has tracks to spare there, and it is judged at its main route against this run's three
violations.

What this run is not
--------------------

No stage after ``5_3_eco`` ran, and neither level was signed off. Release 1.0 is not marked.
