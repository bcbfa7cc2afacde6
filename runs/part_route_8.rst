mfsr_part with the read multiplexers padded, to detailed route (trial)
=====================================================================

A trial of the partition of ``part_route_7`` (same synthesis, floorplan and global placement),
in which legalization kept one free site on each side of every AO222x2, AO221x1 and OR4x1, the
cells of the window buffer's read multiplexers. In ``part_route_7`` nearly all of the router's
74 last violations lay among those cells, about 100 AO222x2 in 10 by 14 um at (95 to 105,
42 to 56) um, and the same spots held the last violations of ``part_route_5`` and
``part_route_6``. The padding was set for every legalization through the partition's design
settings. It ran on 8 threads, beside the two sign-off runs, to detailed route only.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
   * - detailed placement
     - +1.2 (TNS 0)
     - +12.9
   * - global route, second repair
     - +20.0 (TNS 0)
     - +4.2

.. code-block:: text

   pass              0       1      2      3      4     5     6     7
   part_route_8      41538   9722   8673   1095   332   97    80    71
   part_route_7      40486   9688   8398   1030   424   211   161   74

The route ended with 71 violations (31 end-of-line keep-outs, 21 shorts, 9 metal spacings,
8 end-of-line spacings, 2 cut spacings) in 1 h 33 min on a shared machine. They moved rather
than went away: they now lie along the same band of the lanes, y = 45 to 55 um, from x = 90
to 140 um, with the most at (120 to 125, 45 to 50) um and (135 to 140, 45 to 50) um. The
padding of single cells does not reach the cause, which is the routing demand along that
band, so it was not kept in the flow. The band's supply of tracks and what crosses it are to be
read from the global route's congestion report next.
