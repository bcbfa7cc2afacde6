Release run 1: clean rebuild of commit 96896e4, stopped in the partition's main route
=====================================================================================

``make signoff`` ran from a fresh clone of commit 96896e4 into an empty build folder, at
``THREADS`` = 8. It rebuilt the partition and was stopped in its detailed route, so neither level
reached sign-off and ``make handoff`` did not run.

Cause
-----

Synthesis, floorplan and placement gave files identical to those of ``part_route_9`` (the same
``1_synth.v``, ``2_floorplan.odb`` and ``3_place.v``). The first difference came in the
detailed placement of the clock tree stage, where one cell fewer was mirrored:

.. code-block:: text

   part_route_9   [INFO DPL-0020] Mirrored 26652 instances     HPWL after 582440.5 u
   release run 1  [INFO DPL-0020] Mirrored 26651 instances     HPWL after 582440.3 u

From there on the layout is a new one. Its global route repair resized 299 cells where
``part_route_9`` resized 302. Its detailed route then started like that of ``part_route_9``
(39,836 violations in pass 0 against 39,910) but did not end the same way:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 3
     - 8
     - 16
     - 24
     - 32
     - 39 to 49
   * - ``part_route_9``
     - 39,910
     - 1,524
     - 187
     - 0
     -
     -
     -
   * - release run 1
     - 39,836
     - 1,275
     - 185
     - 28
     - 16
     - 7
     - 4

The last four violations are one end-of-line pair on M2 between nets ``_054882_`` and
``net10760`` at (25.1, 93.5) um, beside the pins of the first macro stack::

   violation type: Lef58SpacingEndOfLine
           srcs: net:_054882_ net:net10760
           bbox = (25.0970, 93.5280) - (25.1230, 93.5460) on Layer M2

From about pass 40 on a pass took about 8 minutes on one thread. The route had no pass bound, so it
would have run to the router's last pass (64), about two more hours, and stage ``5_3_eco`` would
then have passed the four violations on, since it rerouted only with ``ROUTE_ECO=1``. The run
was stopped at pass 49, 2 h 45 min into the route and 3 h 48 min after the start.

Fix
---

Commit 72f8e24 bounds the main route at 40 passes and makes stage ``5_3_eco`` run by default
whenever violations are left. The stage removes the wires of their nets, gives them new guides by
an incremental global route and routes them in a session of its own, as the clock ECO does. It
keeps the clock ECO's retry for a pin without an access point (DRT-1231). The route that reaches
the clock ECO must still be clean, and the sign-off's routing check judges the final database as
before. A route that converges early, as in ``part_route_9``, ends before the bound and the stage
passes it on unchanged.

The stage was tried on the route of ``part_route_7`` (74 violations on 60 nets, in the read band
that ``part_route_9`` later held open), on 6 threads, beside the next release run. Its first pass
covered the whole partition and read 1,582 violations, and the following passes read 491, 382,
181, 144, 107, 60, 31 and 29. It had not ended when this record was written, so whether it
converges there is not known. That route is a harder case than the single pair above.

Release run 2 was started from a clone of commit 72f8e24 at 19:31 UTC. It had reached the
partition's main route when this record was written.

What was not run
----------------

No sign-off, project check or hand-off ran on this rebuild. The top was not built.
