Release run 6: rebuild on a new machine, partition route hot spot back, top not signed off
===========================================================================================

The machine of release run 5 was replaced, and its build folder went with it, so the shift-mode
flat timing and ``make top-ir`` of that run were never read. This run rebuilt everything from
commit 6cb3c03 into an empty build folder at ``THREADS`` = 8, starting at 01:30 UTC. The commit
gives the macro-grid vias of the partition an M4 layer only as tall as their cut row, the fix for
the 12,418 M4.W.3 markers of release run 5 (specification, section Layers and power). The
partition's stages were made with ``make build/mfsr_part/6_final.gds views``. Commits eaf7c03
(per-partition band counts in ``frame_seq``, a top-only RTL change), ffd9f1e and c36c888 (stage
``5_4_clock``) were pulled into the same clone while the partition ran. Make redid only the
stages whose inputs had changed, so the partition's stages up to ``5_3_eco`` come from commit
6cb3c03, whose partition inputs equal those of the later commits, and the stages from
``5_4_clock`` on come from commit c36c888. The run is not a release, because it was not made from
one checkout.

Partition rebuild
-----------------

The floorplan replaced all 4,620 macro-rail vias (``pdn: 4620 macro rail vias cut to the height of
their cut row``). Read from the floorplan database, the V4 cuts and M5 shapes of all 64,407 supply
vias are where they were before the replacement, and the macro vias' M4 layer is 0.024 um tall in
place of 0.096 um. Placement gave 67,046 cells at 58.06%, as in release runs 4 and 5.

The main route read 38,034 violations at pass 0 and 1 from pass 20 to its bound of 40 passes, in
1 h 8 min at a peak of 26.7 GB. Release run 5 reached 0 in pass 21 on the same placement, so the
two runs differ in the router's path alone. The violation left was an M2 short between
``net11324`` and ``net10761`` at (24.04, 94.61) um, in the hot spot of release runs 1, 3 and 4,
which release run 5 did not show. Stage ``5_3_eco`` routed the two nets again and read 140, 84,
81, 7 and then 4 violations from pass 5 to its bound of 20 passes, all one end-of-line pair on M2
between ``net10761`` and ``_056082_`` at (24.07, 94.65) um::

   violation type: Lef58SpacingEndOfLine
      srcs: net:net10761 net:_056082_
      bbox = (24.0710, 94.6440) - (24.0970, 94.6620) on Layer M2

The spot lies under the via column of the VDD strap at x = 24.06 to 24.18 um. ``net10761`` is a
buffered net with 24 loads, 21 of them the B pins of ``OA211x2`` cells, 16 of which stand one
above another at x = 24.14 to 24.19 um from y = 92.1 to 102.9 um. ``_056082_`` joins ``_115727_``
there to its driver 0.5 um east.

Stage ``5_4_clock`` was given a step for such leftovers (commit ffd9f1e): each cell with a pin of
a violating net within 0.5 um of the violation moves 1 um away from it (or its own width), is
legalized alone, and all its nets are routed again with the clock changes. Its first run moved
``_115727_`` and ``_114879_``, but the legalizer put both back on their own sites, and the same
pair stood from pass 3 to pass 10, when the run was stopped. Commit c36c888 puts a placement
blockage 0.5 um round each violation during that legalization. The rerun of the stage:

* moved three clock pins of ``count_sample`` (87.4 ps at the slow corner, 56 um from
  ``clkbuf_leaf_9``) to ``clkbuf_leaf_8`` 3 um away, and three of ``column_next`` (84.3 ps) to
  ``clkbuf_leaf_61``,
* copied ``clkbuf_leaf_9`` as ``clock_eco_split_0`` at (79.8, 46.3) um for seven pins of
  ``row_index`` between 66 and 67.4 ps,
* moved ``_115727_`` to (21.33, 94.50) um and ``_114879_`` to (27.22, 96.12) um.

Its route read 673, 595, 416, 406, 276, 271, 271, 270, 178, 144, 85, 63, 55, 30, 22, 21, 21, 18,
10 and 10 violations and stopped at its bound of 20 passes. The ten left lie at x = 25.1 to
25.8 um, y = 94.9 to 96.5 um, 1 to 2 um east of the old spot, among the nets of the moved cells and
the macro read data of ``u_win_buffer.buffers[0].u_high``. The step thus moved the fault and
spread it; the region from x = 20 to 30 um and y = 90 to 100 um is short of M2 to M4 tracks, and
a fix belongs in placement there, ahead of routing.

The route repair made 65 threshold swaps and swapped ``clkbuf_macro_2`` to SLVT for one clock pin
over 66 ps, and read setup +10.3 ps and hold +5.0 ps after them. It printed no spurious setup
figure this time (-31.0 ps before the swaps). Stage ``5_6_hold`` put 87 buffers on 87 endpoints.
Its route read 65, 57, 12, 12, 6, 6 and 0 violations and converged in pass 7, in 27.5 min at a
peak of 29.7 GB, so the ten violations that stage ``5_4_clock`` left were cleared by the passes
of the next routed stage. The partition reached ``6_final.gds`` and its three timing views at
05:51 UTC, 4 h 21 min after the start, of which 1 h 15 min went to the two runs of stage
``5_4_clock``.

Partition sign-off
------------------

``make signoff`` started in the same clone at 05:52 UTC, at commit 10c38ca, and ran the
partition's sign-off beside the top's flow. It redid no partition stage.
``SIGNOFF PASS mfsr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, in 48 min. It is the first pass of the partition since release run 3, and the first with
the stages of this flow from the clock ECO on::

   slew/func/TT: 53.456 ps (at most 60), u_fusion_acc.triple[34]$_DFF_P_/CLK; 0 of 8666 pins over
   drop/VSS: 0.35214 % (at most 0.8), 2.47 mV at clkbuf_leaf_156_clk_regs (202.176, 61.56)
   setup/func/SS: 0.010128 ns (at least 0), u_halfpel_interp.track_ref[3]$_DFF_P_/QN to u_halfpel_interp.captured_odd[12]$_DFF_P_/D
   mutants all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release run 5, commit 2eadc2b
     - run 6, commit 10c38ca
   * - verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS
   * - setup, slow, typical and fast corners
     - +10.5, +152.8, +220.8 ps
     - +10.1, +156.2, +222.9 ps
   * - hold, slow, typical and fast corners
     - +16.8, +13.1, +7.7 ps
     - +15.8, +13.4, +6.8 ps
   * - clock-pin slew, typical corner
     - 61.8 ps, 3 pins over 60 ps
     - 53.5 ps
   * - port skew
     - 18.0 ps
     - 13.4 ps
   * - router violations, drc and lvs
     - none
     - none
   * - static drop, VDD and VSS
     - 0.38%, 0.36%
     - 0.34%, 0.35%
   * - power
     - 108.83 mW
     - 108.81 mW
   * - placed cells, utilization
     - 76,079, 61.15%
     - 75,888, 61.12%
   * - coverage, lines and branches; mutants, all and control
     - 100%, 100%; 90.0%
     - 100%, 100%; 90.0%, 100%

The shift mode reads the same hold figures. The fast-corner hold of +6.8 ps leaves about the 4 to
6 ps that flat timing has read worse than the partition alone, and flat timing has not run on this
database yet. ``--record`` wrote the partition's figures to ``runs/signoff.csv``.

Top
---

The top was synthesized from commit ffd9f1e, which holds the new ``frame_seq``: 15,288 cells,
510 more than the 14,778 of release run 5, for the eight 9-bit band counts and their adders. Its
main route on the partition's final views read 6,448, 616, 383, 7, 1, 1 and 0 violations and
converged in pass 6.
The hold ECO put 91 buffers on 90 endpoints, against 13 on 11 in release run 5.

The on-grid option of the power grid generator for the top's M2 to M7 stacks was tried on a
floorplan of the top built by the flow's own floorplan script on interim views of this run's
``5_1_repair.odb``. It ran without the channel-repair stop (PDN-0179) of release run 5's trial,
kept all 8,373 stacks, and narrowed their M3 landings from 0.358 to 0.342 um. The M3 landing at
(15.66, 156.06) um then spans x = 15.498 to 15.840 um in place of 15.481 to 15.839 um, with its
y extent unchanged (156.046 to 156.074 um). The violation of release run 5 touched that y extent
0.01 um above the landing, which the option does not move, so it was not taken into the flow.
Its route read 269, 70, 69, 3, 3 and 0 violations and converged in pass 5. The threshold repair
read setup +18.6 ps and hold +9.2 ps, made one swap for two pins over the slew limit, and read
setup +26.2 ps after it. The top was placed at 19,650 cells and 92.09%, and reached
``6_final.gds`` at 06:56 UTC, when its sign-off started beside the project's light checks.

Top sign-off, partial
---------------------

At 07:13 UTC, 17 min into the top's sign-off, these lines had come in: lock, size, structure,
design, equiv, crossings, grid, bench, parasitics, electrical, placement, slack, corners, macros,
coverage, power, constrained, exceptions, sdc, routing, gatesim, rtl and lvs passed, ``ir`` was
open as under its ``tool:`` row, and ``clocks`` failed (``14 of 16 items passed``). Which two
items of ``clocks`` failed was not read before this record, and drc, mutants and the verdict had
not come in. The project's light checks that had finished passed: ``slvt-share`` (3.44%
partition, 4.73% top, 3.49% block), ``utilization`` (56.05%), ``channel-widths`` (2.322 um) and
``latency`` (7 cycles). The scan, four-state, flat-timing and ``top-ir`` checks had not finished.
The sign-off was stopped during drc at 07:22 UTC. Its log, read afterwards, gives the two
failed items, ``slew/func/TT`` and ``slew/shift/TT`` on one clock pin; run 7 took it up
(``runs/release_7.rst``).
