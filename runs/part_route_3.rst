mfsr_part from floorplan to GDS at commit 47fa2b8
=================================================

The partition was laid out again from its synthesized netlist of ``part_route_2`` (the RTL had
not changed) with four changes: the two macros of each stack stand 2.16 um apart, the
global-route repair keeps margins of 20 ps on setup and 20% on slew and capacitance, detailed
route runs until it is clean, and setup is repaired on the extracted route. Stages up to global
route ran on 8 threads, detailed route and everything after it on 10.

Placement, clock tree and global route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - buffers
   * - detailed placement (64,805 cells, 57.98% with taps and macros)
     - -1.1 (TNS -1.8)
     - +13.0
     -
   * - clock tree, both corners
     - +0.1
     - +7.5
     - 2,673 hold
   * - global route, first repair
     - -153.8 (TNS -1,634)
     - -2.4
     - 54 and 815 hold
   * - global route, second repair with margins
     - -9.7 (TNS -9.7)
     - +9.9
     - 159 and 295 hold

Global route cleared its overflow after 4 extra passes. The margins of the second repair could
not be met in full (setup ended at -9.7 ps against the 20 ps asked for), and 3 pins stayed over
the slew limit on the global route's estimate.

Detailed route
--------------

.. code-block:: text

   pass        0       1      2      3     4    5    6    7    8    9
   violations  35915   7730   6596   575   60   14   13   13   1    0

The route ended clean after ten passes in 1 h 42 min (10 threads, peak 27.1 GB), against
40,855 violations after the first pass and 659 after four in ``part_route_2``. The ECO stage
found no violation and passed the database on. Total wire length is 684,417 um with 887,314
vias. The seven M4 spacing faults at the stacks' shared edges of ``part_route_2`` are gone with
the gap.

Repair on the extracted route
-----------------------------

Extracted, the route read -65.9 ps of setup (TNS -1,138 ps), worst at
``u_win_buffer.rsp_data[248]``, hold +3.9 ps, and 19 pins over the 320 ps slew limit at the slow
corner. Four attempts at the repair stage failed before the one that was kept:

* Repair in the same session as the extraction. The detailed route after it reported many nets
  with pins not reached and crashed, because extraction had dropped the router's patches from
  the database. Extraction now runs in a session of its own (``route_extract.tcl``).
* Slew, setup and hold repair with buffers and sizing (35 buffers, 15 resized, 2 hold buffers),
  legalized with all other cells locked, and 127 nets routed again. The router stopped after
  about two minutes with DRT-1231 on ``u_fusion_acc.partial[99]/SI``, a pin beside a moved cell
  left without an access point.
* Setup repair with ``-match_cell_footprint``. It still sized 7 cells up, and the stage's own
  check, which fails when a cell changes its outline, stopped it.

* Threshold swaps alone, written to the database in the repair's session. The first whole
  sign-off attempt on that database found 74 nets without parasitics: the router's callbacks,
  which a swap notifies, had taken the wires of the swapped cells' nets. That attempt was
  stopped.

The stage that was kept repairs setup by threshold swaps alone (``-sequence vt_swap``), writes
them to a list, and applies the list to the routed database in a session that reads no
libraries (``route_swap.tcl``). Thirty swaps took setup to +6.0 ps with TNS 0 on the repair's
parasitics, no cell or net changed, and every net kept its wires. Hold stayed at +3.9 ps. The slews are not repaired: the final report at the slow corner lists 11 pins over
the limit, the worst three at 419 ps on one net (``_061393_/B``, ``_061414_/B`` and
``place12488/A``).

Final database and views
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``part_route_2``
     - ``part_route_3``
   * - setup at global route
     - -16.4 ps
     - -9.7 ps
   * - detailed route
     - 659 after 4 passes
     - 0 after 10 passes
   * - setup on extracted parasitics, before repair
     - -72.1 ps
     - -65.9 ps
   * - setup on extracted parasitics, final
     - -72.1 ps
     - +6.0 ps
   * - hold, final
     - +1.4 ps
     - +3.9 ps
   * - pins over the slew limit, slow corner
     - 345
     - 11

The abstract now covers the whole die on every occupied layer, and the LEF written from the
global-route database before detailed routing (``make interim-views``) is byte for byte the
routed one, so the top was laid out on it. The clock tree still reports 247 ps of setup skew
across the partition, and the port-register skew and clock slew that ``part_route_2`` failed were
not worked on in this run.
