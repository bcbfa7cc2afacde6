mfsr_top with the south pins clear of the middle channel
========================================================

The top of ``top_route_9`` laid out again from its floorplan, with the south pins (APB, clocks
and resets of the APB side, ``rst_n``, ``test_mode``, ``scan_en`` and the ``pclk`` chain) at 0.42 to
0.48 of the die's width (386.2 to 441.4 um) instead of 0.44 to 0.52 (404.6 to 478.2 um). Same
interim partition views, 4 threads.

In ``top_route_9`` the eight pins over the slew limit at global route all belonged to inputs
whose pins lay 4 to 11 um east of the channel between ``u_part5`` and ``u_part6`` (458.6 to
460.9 um), with the first buffer in the spine at x = 465 to 471 um (``apb_paddr[6]``,
``apb_paddr[5]``, ``apb_penable``, ``apb_paddr[11]``, ``apb_pwdata[8]``, ``apb_pwdata[0]``,
``apb_pwdata[5]``, ``apb_paddr[3]``; worst 351.7 ps). Inputs further from the channel met the
limit on M7 over the partition.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow corner (ps)
     - hold, fast corner (ps)
     - slew misses
   * - detailed placement (17,774 cells, 92.04%, SLVT 5.0%)
     - TNS 0
     - +17.3 (slow corner)
     -
   * - global route and repair (20,295 cells, no overflow)
     - +26.7 (``u_out_collect.port_data[122]``), TNS 0
     - +10.0 (``u_stripe_dist.stage_data[8]/SI``)
     - none (``top_route_9``: 8, worst 351.7 ps)

Detailed route started on 6 threads from this global route.

Detailed route
--------------

.. code-block:: text

   pass        0      1     2     3    4    5    6
   violations  6653   542   388   10   9    3    0
   minutes     11.5   16.5  4.1   2.2  0.1  0.1  1.5

The route ended clean after pass 6 in 36 min on 6 threads (peak 9.4 GB).

Repair and final
----------------

The route repair and the final stage ran on the partition's final views (``part_route_7``).

.. code-block:: text

   vt repair: before         setup +47.6   hold +5.2
   vt repair: slew round 1, 67 pins over the limit
   vt repair: wire11609/A is driven by a port (also wire11606/A, wire11594/A)
   vt repair: slew swap place5794 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
   vt repair: hold round 1, 0 endpoints below 0

The final stage read setup +8.5 ps at the slow corner (``u_out_collect.port_data[122]``) and
hold -17.3 ps at the fast corner (``u_frame_seq.bands_done[1]`` to
``u_frame_seq.sad_shift[2]/SI``, a scan link between two branches of the clock trunk). The
repair's session had read +5.2 ps: the trunk's delay buffers drive nets named after the
buffers, the SPEF reader took those names for the instances (over 1,000 STA-1652 warnings),
and the trunk's nets were timed without their parasitics. The final stage renames those nets
before it extracts, so its figures agree with sign-off's. The route extraction and repair now
rename them too (``top_route_11``).

63 of the 67 slew misses lie on ``net5794``, where ``place5794`` (BUFx10) drives the C pins of
144 OA211x2 over 29 by 12 um (worst 367.1 ps at the fast corner); the flow sets no fanout
limit, so the placement repair left the net whole. Three more are south inputs driven by their
port (worst 337.5 ps at ``wire11609/A``).
