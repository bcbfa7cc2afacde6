mfsr_top rebuilt from a clean build area, commit 1e6e698
========================================================

The build area was empty, so the top was synthesized and laid out again from the committed
files, on the interim views of ``part_route_6`` (written from its repaired global-route
database). Stages up to global route ran on 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow corner (ps)
     - hold, fast corner (ps)
   * - detailed placement (17,792 cells, 92.05%, SLVT 5.2%)
     - -41.3, TNS -59.1
     - +20.2 (slow corner)
   * - global route and repair
     - -29.6 (``scan_out[9]``), TNS -33.5
     - +10.0

``scan_out[9]`` and ``scan_out[8]`` (-3.9 ps) are the only setup misses. Both start at the
last scan flop of ``u_part5`` and end at the west edge. The path spends 601 ps inside the
partition from its clock pin, and 290 ps in seven SLVT buffers across about 400 um of spine.
Fourteen south-edge pins exceed the slew limit at global route (worst 533.8 ps at
``wire11482/A``).

South crossing
--------------

The guides of the south inputs in ``5_1_grt.odb`` show how they cross the lower row. Every one
of them runs along the die's bottom margin on M4 or M6 to the channel between ``u_part5`` and
``u_part6`` (x from 458.6 to 460.9 um), climbs it on M3, M5 or M7, and turns back along the
spine. ``test_mode``, whose pin is at x = 411.6 um, takes 48 um of M6, 153 um of M5 and 48 um
of M4 for a crossing of 154 um. The top's M7 straps leave 4.9 um of free M7 between each pair
over the partitions, and the partitions' abstract obstructs M1 to M6 only.

Five global routes were run on the clock-tree database, without the stage's repairs, to find
why the router keeps off M7 over the partitions:

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - south guides below the spine (um)
     - slew misses, worst (ps)
   * - as the flow runs it, layers M2 to M7
     - 0
     - M3 614, M5 1,232, M7 626
     - 5, 435.6
   * - M2 to M6 held back in the channels and margins south of the spine
     - 3
     - M7 2,021 and long detours
     - 66, 3,102
   * - the same with the holds ending 12 um short of the spine
     - 25
     - detours
     - hundreds, 2,873
   * - M2 to M7 held back there
     - 6,777 (M3 4,840, M5 1,727)
     - detours
     - 69, 2,975
   * - layers M2 to M8, M8 with no capacity
     - 0
     - M7 1,543, M5 924, M3 614
     - 1, 327.6

With the channels held back, ``test_mode`` ran 183 um along the bottom edge to the next channel
west and climbed that one on M7, rather than go straight up on M7. The router treats its top
layer over a block as blocked when the layer below is obstructed there. With M8 in its range
and M8's capacity set to zero, the M7 resources rose from 592,829 to 2,701,019 and
``test_mode`` went straight up on M7 at x = 417.8 um. The inputs whose pins lie at the channel
still climb it. The global-route stage now routes so, and detailed route keeps to M7, since
the flow sets the signal layers again there. ``top_route_7`` is the run with this change.

Detailed route
--------------

.. code-block:: text

   pass        0      1     2     3    4    5    6 ... 18
   violations  6573   743   524   18   7    7    1 ... 1

The route had no bound on its passes. It reached one violation in pass 6 and kept it through
pass 18, a minute and a half for each pass that searched and a few seconds for the others, and
would have run to pass 63 before it wrote a database. It was stopped in pass 18, after 2 h 19 min
at 4 threads, and no database was written. The top's
route is now bounded at eight passes, as the partition's is.
