mfsr_part rebuilt from a clean build area, commit cbeb831
=========================================================

The build area was empty, so the partition was synthesized and laid out again from the
committed files on 11 threads, with the flow of ``part_route_6`` except that the route ECO
stage now passes the route on unless ``ROUTE_ECO=1`` is set. Placement and the clock tree gave
the figures of ``part_route_6``; global route and everything after it did not.

.. list-table::
   :header-rows: 1

   * - stage (minutes)
     - setup (ps)
     - hold (ps)
     - buffers
   * - detailed placement (6; 65,664 cells, 58.39%, SLVT 2.9%)
     - +1.3 (TNS 0)
     - +12.9
     -
   * - clock tree, both corners (3)
     - -1.0 (TNS -1.8)
     - +5.9
     - 2,274 hold
   * - global route, first repair (10.5)
     - -36.0 (TNS -431.4)
     - -24.1
     - 5 for setup, 8 hold
   * - global route, second repair with margins (3.5)
     - -7.1 (TNS -19.8)
     - +2.8
     - 226 for wire length and slew, 26 for setup, 633 hold

Detailed route
--------------

.. code-block:: text

   pass        0       1      2      3      4     5     6     7
   violations  40486   9688   8398   1030   424   211   161   74
   minutes     14.7    17.9   13.5   7.4    3.0   2.0   1.6   1.3

The bounded route ended after pass 7 with 74 violations in 1 h 1 min (peak 28.0 GB): 29
end-of-line keep-outs, 28 shorts, 10 metal spacings and 7 end-of-line spacings, nearly all in
two spots of the lanes, around (99.1 to 101.5, 46.0 to 52.5) um and (115.9 to 116.5, 45.3 to
48.6) um, where ``part_route_5`` and ``part_route_6`` also left their last ones. The route ECO
stage passed them on.

Repair and final
----------------

.. code-block:: text

   vt repair: before         setup -39.3   hold -1.9   tns -371.9 (36 endpoints)
   repair_timing             13 VT swaps, WNS +6.326
   vt repair: slew round 1, 9 pins over the limit
   vt repair: slew swap place10428 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
   vt repair: slew round 2, 8 pins over the limit
   vt repair: hold swap u_win_writer.entry_role[1][1]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL -> SDFHx1_ASAP7_75t_L
   vt repair: 15 threshold swaps

The final stage reads setup +0.2 ps (``u_win_buffer.buffer_address[5][6]``), hold +1.7 ps
(``u_win_buffer.buffers[4].u_low.u_macro/addr_in[3]``, fast corner) and a setup skew of
255.7 ps. Eight pins on ``net10428`` stay over the slew limit by at most 3.7 ps (323.7 ps at
``_109338_/A1``). The extraction to final took 5 minutes; the GDS, the abstract and the three
timing views (one session a corner) 3 more. The whole partition took 1 h 33 min from synthesis
to its views.
