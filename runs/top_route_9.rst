mfsr_top with the middle columns' scan outputs on the south edge
================================================================

The top of ``top_route_8`` laid out again from its floorplan, with ``scan_out[8]`` to
``scan_out[23]`` on the south edge below the scan pins of ``u_part5`` (364.8 to 382.2 um) and
``u_part6`` (594.2 to 611.6 um). Same interim partition views, 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow corner (ps)
     - hold, fast corner (ps)
   * - detailed placement (17,731 cells, 92.04%, SLVT 5.8%)
     - +5.0, TNS 0 (``top_route_8``: -27.5, TNS -51.3)
     - +16.8 (slow corner)
   * - clock tree
     - TNS 0
     -
   * - global route and repair (no overflow)
     - +21.9 (``out_data[44]``), TNS 0
     - +10.0 (``u_stripe_dist.spare_data[122]/SI``)

``scan_out[8]`` now has +204.3 ps at the fast corner's setup report and is no longer among the
worst paths at the slow corner. Eight pins on the south inputs stay over the 320 ps slew limit
at global route (worst 351.7 ps at ``wire11354/A``); they lie on wires that cross a partition,
where no buffer can stand.
