mfsr_top with M7 free over the partitions, commit 30a57b8
========================================================

The clock-tree database of ``top_route_6`` (interim views of ``part_route_6``) was routed again
with the global-route stage of commit 30a57b8, which gives the router M8 with no capacity, so
that M7 over the partitions counts as free. Global route and its repairs ran on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow corner (ps)
     - hold, fast corner (ps)
     - slew misses, worst (ps)
   * - ``top_route_6``, global route and repair
     - -29.6 (``scan_out[9]``), TNS -33.5
     - +10.0
     - 14, 533.8
   * - ``top_route_7``, global route and repair
     - -51.6 (``scan_out[9]``; ``scan_out[8]`` -51.1), TNS -102.8
     - +10.0
     - 6, 344.1

Global route ended with no overflow. The south inputs now climb over the lower row on M7, and
the slew misses fell from 14 to 6. ``scan_out[8]`` and ``scan_out[9]`` are still the only
setup misses, and worse by 22 ps: both start at the last scan flop of ``u_part5`` chains 0 and
1, spend 601 ps inside the partition from its clock pin, and cross about 400 um of spine to the
west edge in seven SLVT buffers (about 290 ps).

Detailed route, bounded at eight passes on 8 threads, left 6,430 violations after pass 0
(20.7 minutes). The machine was shut down during pass 1, so the run wrote no routed database.
