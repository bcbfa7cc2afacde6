mfsr_top rebuilt from a clean build area to global route, commit cbeb831
=========================================================================

The build area was empty, so the top was synthesized and laid out again from the committed
files on 4 threads, on the interim views of the partition rebuilt in the same session (written
from its repaired global-route database). The flow is that of ``top_route_7``, with M7 free
over the partitions.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow corner (ps)
     - hold, fast corner (ps)
   * - detailed placement (17,773 cells, 92.04%, SLVT 5.8%)
     - -27.5, TNS -51.3
     - +18.8 (slow corner)
   * - clock tree
     - TNS -252.9
     - +10.1 (scan input)
   * - global route and repair (20,027 cells, no overflow)
     - -107.6 (``scan_out[8]``), TNS -242.6
     - +10.0

Seven pins on the south inputs stay over the 320 ps slew limit (worst 350.7 ps at
``wire11685/A``). Six scan outputs miss setup: ``scan_out[8]`` -107.6, ``[9]`` -66.9, ``[17]``
-47.1, ``[16]`` -13.1, ``[15]`` -4.4 and ``[10]`` -3.6 ps. The path of ``scan_out[8]`` at the slow
corner:

.. code-block:: text

   u_part5/clk                       568.3   top clock tree
   u_part5/scan_out[0]              1181.3   613.0 ps in the partition's view
   scan_out[8]                      1482.7   seven buffers along 300 um of spine, 301.4 ps
   required                         1375.1   mean register arrival 905.1, less 30 ps
                                             uncertainty and the 500 ps outside the port

The scan outputs of the middle columns cross the spine from their partition's scan pins
(x = 373 um for ``u_part5``, 602 um for ``u_part6``) to the west or east edge. The detailed
route was started and stopped at once. The floorplan now puts those sixteen scan outputs on
the south edge straight below the scan pins of their lower partition, which leaves a crossing
of about 150 um on M7 (``top_route_9``).
