mfsr_part rebuilt from a clean build area, commit 1e6e698
=========================================================

The build area was empty, so the partition was synthesized and laid out again from the
committed files on 11 threads. Placement and the clock tree gave exactly the figures of
``part_route_5``. Global route, on 11 threads where ``part_route_5`` had 9, did not:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - buffers
   * - detailed placement (65,664 cells, 58.39%)
     - +1.3 (TNS 0)
     - +12.9
     - as ``part_route_5``
   * - clock tree, both corners
     - -1.0 (TNS -1.8)
     - +5.9
     - 2,274 hold
   * - global route, first repair
     - -31.4 (TNS -368.9)
     - -13.1
     - 309 for wire length and slew, 9 hold
   * - global route, second repair with margins
     - +8.6 (TNS 0)
     - -2.7
     - 237 for wire length and slew, 446 hold

Detailed route
--------------

.. code-block:: text

   pass        0       1      2      3      4     5     6    7
   violations  40085   9577   7999   1166   310   150   57   39
   minutes     31      37     25     15     4     4     2    2

The bounded route ended after pass 7 with 39 violations in 2 h 0 min (peak 27.8 GB): 21 end-of-line
keep-outs, 6 end-of-line spacings, 6 shorts, 5 metal spacings and one cut spacing. Most lie in
the lanes around (100, 47) um, where ``part_route_5`` also left its last ones. The route reached
310 violations in five passes, where ``part_route_5`` needed seven.

The ECO stage removed the wires of the violations' nets and started to route them again. Its
first pass left 651 violations over the whole partition, and its second had run 18 minutes on
a machine shared with the top's 8-thread route when it was stopped, so that sign-off could run
in this session. The stage was then run with ``SKIP_ROUTE_ECO=1``, which passes the route on with
its 39 violations.

Repair and final
----------------

The extracted route missed setup by 42.1 ps (TNS -216.6 ps, 16 endpoints) and met hold by
3.6 ps at the fast corner. The shared threshold-swap repair made 14 swaps:

.. code-block:: text

   vt repair: before         setup -42.1   hold +3.6   tns -216.6
   repair_timing             13 VT swaps, WNS +6.140
   vt repair: slew round 1, 49 pins over the limit
   vt repair: slew swap place10428 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
   vt repair: slew round 2, 49 pins over the limit
   vt repair: hold round 1, 0 endpoints below 0

The final stage reads setup +6.1 ps (``lanes[0].u_sad_lane.pair_sum[1][35]``) and hold +3.6 ps
(``u_win_buffer.buffers[4].u_high.u_macro/addr_in[3]``, fast corner), with a setup skew of
250.5 ps. All 49 slew misses (worst 390.1 ps at ``_109338_/A1``) are on one net, ``net10428``,
which the placement repair's buffer ``place10428`` drives into 84 sinks over 33 by 8 um. A
threshold swap cannot bring it under the limit, and a split would need new wires.

The GDS, the abstract and the three timing views were written. The abstract equals the interim
one that the top was laid out on. The layout picture in the README was redrawn from this run.
