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
