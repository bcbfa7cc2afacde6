Release run 3: clean rebuild of commit 759a7b3, partition hold and two faults of the top flow
============================================================================================

``make signoff`` ran from a fresh clone of commit 759a7b3 into an empty build folder at
``THREADS`` = 8, starting at 21:15 UTC. Release run 2, from commit 72f8e24, had ended with its
machine in the partition's main route and left no result. Run 3 rebuilt the partition to GDS and
signed it off with one class of miss, and its top flow stopped twice. Both faults of the top and
the partition's miss were fixed (commits 31d675b and e74375f), and ``make signoff`` was started
again in the same clone at commit e74375f, so that make redid only the stages whose inputs had
changed.

Partition rebuild
-----------------

Synthesis to the clock tree gave the layout of ``release_1`` (``Mirrored 26651 instances`` in the
detailed placement of the clock tree stage). The main route also followed that run and reached the
same end-of-line pair on M2 between ``_054882_`` and ``net10760`` at (25.1, 93.5) um, which it
held from pass 39. With the bound of commit 72f8e24 it stopped after pass 40, in 1 h 30 min at a
peak of 26.9 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 3
     - 8
     - 16
     - 24
     - 32
     - 39, 40
   * - violations
     - 39,836
     - 1,275
     - 185
     - 28
     - 16
     - 7
     - 4

Stage ``5_3_eco`` then unrouted the two nets of those four violations and routed them on new
guides. Its passes read 78, 75, 75, 9, 9 and 0 violations, in 21 min at a peak of 29.0 GB::

   route eco: 4 violations, 2 nets unrouted

The clock ECO moved three clock pins of ``u_win_buffer.column_next`` (95.1 ps at the slow corner)
from ``clkbuf_leaf_63_clk_regs`` to ``clkbuf_leaf_61_clk_regs`` and converged in seven passes,
20 min at a peak of 29.6 GB. The route repair made 78 threshold swaps. From the start of the run to
the partition's views took 3 h 6 min.

Partition sign-off at commit 759a7b3
------------------------------------

``SIGNOFF FAIL mfsr_part (not signed off): 26 passed; failed: slack``. Every other check passed,
and the figures are close to those of ``part_route_10``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``part_route_10`` (``signoff_5``)
     - release run 3, commit 759a7b3
   * - setup, slow corner
     - +10.5 ps
     - +10.3 ps
   * - hold, fast corner
     - +4.2 ps
     - -9.7 ps, 19 endpoints, -113.9 ps in all
   * - clock-pin slew, typical corner
     - 57.4 ps
     - 59.1 ps (``u_halfpel_interp.count_sample[11]``)
   * - port skew
     - 16.7 ps
     - 16.7 ps
   * - router violations, drc and lvs
     - none
     - none
   * - static drop, VDD and VSS
     - 0.39%, 0.36%
     - 0.38%, 0.36%
   * - power
     - 108.84 mW
     - 108.80 mW
   * - placed cells, utilization
     - 75,582, 61.06%
     - 75,645, 61.05%

::

   fail hold/func/FF: -0.009668 ns (at least 0), u_search_ctrl.desc_col[0]$_DFFE_PP_/QN to
        u_halfpel_interp.held_col[0]$_DFFE_PP_/D; 19 of 18374 endpoints miss, by 0.1139 ns in all

The route repair had read the same -9.7 ps. Its hold step swaps the first cell back from each
endpoint to a slower threshold, and after three rounds 22 endpoints stayed under its 5 ps target,
most of them registers of ``halfpel_interp`` loaded from ``search_ctrl``, whose paths hold no cell
left to swap. The lock check read N/A, since the clone had no locked limits beside it. The folder
of locked limits was linked beside the clone before the continued run, so that its sign-off
compares them.

Faults of the top flow
----------------------

The top had never been built in a clean build beside its partition. The first sub-make built the
top to placement and stopped::

   make[1]: *** No rule to make target 'build/mfsr_part/mfsr_part_slow_latency.txt',
            needed by 'build/mfsr_top/4_cts.odb'.

The latency file is written by the partition's view stage beside each Liberty file, but no rule
named it, so make refused it while the view stage was still to run. The second sub-make found the
file and ran the clock tree stage, which stopped in the scan reorder::

   Error: cts.tcl, 238 chain 36 still ends on u_cfg_cdc.u_ack_sync.meta$_DFF_P_

The walk of the ``pclk`` tree ended on two synchronizer first stages in a row, and the reorder
swapped only the last two flops. The top's sign-off, flat timing and ``make top-ir`` then failed on
the missing database, as did the top's half of ``make scan-shift-top``, ``scan-in-paths``,
``slvt-share`` and ``utilization``. ``channel-widths``, the partition's scan shift, ``four-state``
and ``latency`` passed.

Fixes
-----

Commit 31d675b adds a rule that makes each latency file with its Liberty file, and the scan
reorder and the placement stitch now move the last flop of the chain that is not a synchronizer
stage to the end. On a copy of this run's top placement, at 2 threads, the clock tree stage then
ended with chain 36 at 63 flops.

Commit e74375f adds stage ``5_6_hold`` to the partition. The swapped database is extracted once
more, every endpoint under 8 ps of hold at the fast corner gets ``BUFx2`` cells in front of its
pin, at about 12 ps each, and the changed nets are routed again. On this run's ``5_5_repair.odb``,
at 6 threads:

::

   hold eco: before
   worst slack min -9.7
   worst slack max 10.3
   hold eco: 109 endpoints below 8 ps
   hold eco: 124 buffers on 109 endpoints, 0 skipped

Its route read 959 violations in pass 0 and converged to none in pass 16, in 54 min at a peak of
28.6 GB. On the way it met the end-of-line pair of the main route again (15 violations in passes
12 and 13). The stage's database was copied into the clone, since make would have run the same
script on the same input, though at 8 threads.

Continued run
-------------

The clone was moved to commit e74375f, and ``make signoff`` was started again at 01:37 UTC. It
began with the partition's final stage, so no stage ahead of ``5_6_hold`` was run again.

Partition sign-off at commit e74375f
------------------------------------

``SIGNOFF PASS mfsr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. The lock check passed. The run used the bench of commit c759d95, with nine runs, and
the mutant check notes 90.0% by the design's own bench alone (27 of 30), against 83.3% before.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - commit 759a7b3
     - commit e74375f, with ``5_6_hold``
   * - setup, slow, typical and fast corners
     - +10.3, +157.2, +224.6 ps
     - +10.3, +156.6, +224.5 ps
   * - hold, slow, typical and fast corners
     - +10.6, +8.3, -9.7 ps
     - +12.2, +10.6, +7.8 ps
   * - clock-pin slew, typical corner
     - 59.1 ps
     - 59.1 ps (``u_halfpel_interp.count_sample[11]``)
   * - router violations, drc and lvs
     - none
     - none
   * - static drop, VDD and VSS
     - 0.38%, 0.36%
     - 0.38%, 0.36%
   * - power
     - 108.80 mW
     - 108.80 mW
   * - placed cells, utilization
     - 75,645, 61.05%
     - 75,769, 61.08%
   * - mutants, own bench alone
     - 83.3%
     - 90.0%

The shift mode reads the same hold figures. The worst clock pin is 0.9 ps inside its 60 ps limit,
so that margin is thinner than in ``part_route_10`` (2.6 ps).

Top flow at commit e74375f
--------------------------

The top was built from floorplan to GDS on the partition's new views in 47 min. The trunk was
balanced with 60 delay buffers (top registers 890.2 ps against 882.9 ps at the partition registers,
slow corner, placement estimate). The scan reorder gave 990 west and 2,408 east flops on the
``clk`` tree with 192 links between leaf nets. The main route read 6,213, 581, 391, 11, 3, 3 and 0
violations. The hold ECO put 9 buffers on 8 endpoints and its route converged in six passes, and
the threshold repair then read setup +31.7 ps and hold +6.6 ps and made no swap.

The hold ECO's worst endpoint was ``u_part3/scan_in[6]`` at -4.8 ps, a scan link into a partition
as in ``top_route_16``.

Beside the top's sign-off, ``slvt-share`` (3.42% partition, 5.29% top, 3.48% for the block),
``utilization`` (56.05%), ``channel-widths`` (2.322 um) and ``latency`` (7 cycles at
``CANDIDATES`` 4, 5 and 6) passed.

``make handoff HANDOFF_RUN=release_3`` ran in the same build beside the top's sign-off and passed
with 32 files. Its manifest names the commit as ``e74375f...-dirty``, because the partition's
sign-off with ``--record`` had rewritten ``runs/signoff.csv`` in the clone.

Top sign-off at commit e74375f
------------------------------

``SIGNOFF OPEN mfsr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
rebuilt, faults, record``, in 1 h 23 min, most of it in drc (4,959 s). Levels passes on the
partition's report of the same build. The only open check is the static drop under its ``tool:``
row, which reads the same figures as on ``top_route_16``::

   fail drop/VDD: 4.741 % (at most 2.2), 33.2 mV at u_part3 (803.871, 256.317)
   fail drop/VSS: 3.9301 % (at most 2.2), 27.5 mV at u_part1 (345.087, 255.933)

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``top_route_16`` (``signoff_5``)
     - release run 3, commit e74375f
   * - setup, slow, typical and fast corners
     - +24.0, +154.2, +207.6 ps
     - +22.8, +162.7, +220.0 ps
   * - hold, slow, typical and fast corners
     - +30.8, +17.5, +10.2 ps
     - +32.8, +18.0, +10.6 ps
   * - port skew, ``clk``
     - 42.5 ps
     - 23.0 ps
   * - clock-pin slew, typical corner
     - 48.9 ps
     - 43.2 ps
   * - router violations, drc and lvs
     - none
     - none (drc on 626 of 3,128 windows)
   * - power of the block
     - 879.47 mW
     - 879.16 mW
   * - synthesized and placed cells
     - 14,778, 20,697
     - 14,778, 20,723
   * - mutants, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%

The shift mode reads hold +29.7 ps at the slow corner and the func figures at the others. The
project's scan checks passed on these layouts: ``scan-shift-part`` (8 chains, 8,666 flops),
``scan-shift-top`` (72,789 flops in chains), ``scan-in-paths`` and ``four-state`` (66 signals known
throughout).

Flat timing and the top's drop
------------------------------

``make flat-timing`` then passed in both modes at both corners, with no unlinked or unannotated
net: func setup +10.3 ps and hold +16.4 ps at the slow corner, hold +7.8 ps at the fast corner;
shift hold +27.2 ps (slow) and +8.1 ps (fast). ``make top-ir`` read 1.88% on VDD and 1.88% on VSS
against 2.2%, at the port buffers of the south inputs (459.5, 2.4 um), over no partition. The
continued ``make signoff`` ended at 04:23 UTC without a failing step.

What this run is not
--------------------

The stages up to ``5_5_repair`` of the partition come from the clean checkout of 759a7b3, and the
database of ``5_6_hold`` was made by the same script on the same input at 6 threads instead of 8.
Release 1.0 is therefore not marked on this run. The partition's sign-off wrote figures to
``runs/signoff.csv`` of the clone only.
