Whole sign-off runs of part_route_10 and top_route_16
=====================================================

``signoff run signoff/mfsr_part.toml -j 10`` ran on the final database, GDS and views of
``part_route_10`` (flow of commit e2345d9, signoff settings of commit baa9f9a), and, once it had
ended, ``signoff run signoff/mfsr_top.toml -j 8`` on those of ``top_route_16``, whose GDS merges
that partition's. Neither run was given ``--record``, so ``runs/signoff.csv`` still holds the
figures of ``signoff_4``. The figures below are read from each run's ``report.json``.

Partition
---------

``SIGNOFF PASS mfsr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
in 34 minutes. A first whole run on the same database, 25 minutes earlier, passed every check
but failed clocks on its stale pending row alone ("nothing fails under the pending row
mfsr_part:clocks: remove the row"); the row was removed and the run repeated.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - lock, size, design, structure, placement, crossings, equiv, macros, grid, corners,
       parasitics, sdc, constrained, exceptions, goals, record
     - pass; 65,500 cells synthesized, 75,582 placed with taps and fill, 8,666 registers
   * - bench, coverage, gatesim, mutants
     - pass: 156.9 cycles per block, 100% lines and branches, mutants 90.0% (control 100%)
   * - slack
     - pass in both modes at every corner: setup +10.5 ps (slow), +162.5 ps (typical),
       +229.9 ps (fast); hold +13.2 ps (slow), +7.8 ps (typical), +4.2 ps (fast)
   * - clocks
     - pass: clock-pin slew 57.4 ps at the typical corner against 60 ps
       (``u_halfpel_interp.count_sample[14]``, 0 of 8,666 pins over); port skew 16.7 ps
       against 50 ps; clock skew 109.6 ps
   * - routing
     - no violation, no short, no open (0 of 76,550 nets); 736,790 um of wire
   * - drc, lvs
     - no marker beyond the 32,019 in rules that stock blocks break too (the deck ran on 74 of
       the die's 368 windows); no short and no open
   * - electrical
     - no pin over 320 ps at any corner (worst 263.3 ps at the slow corner)
   * - rtl
     - 150 of 150 outputs and 8,779 of 8,829 registers proved equal to the RTL; 50 compare
       points rest on 20,000 random cycles
   * - power, ir
     - 108.84 mW; drop 0.39% on VDD and 0.36% on VSS against 0.8%

The worst clock pin is now one that the clock ECO leaves to the leaf swaps, 2.6 ps inside the limit.
The three pins that failed in ``signoff_4`` moved to ``clkbuf_leaf_61_clk_regs``.

The mutants check notes that the design's own bench alone, the one that binds at a release, catches
83.3% of all drawn mutants (25 of 30, against 85%) and 95.0% of the control mutants. The partition's
extra bench catches mutants 9 and 18. This run was not a release run.

Top
---

``SIGNOFF OPEN mfsr_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna,
rebuilt, faults`` in 1 h 23 min, most of it in drc (4,966 s). Levels passes on the partition's
PASS above, on the same GDS and RTL. The only open check is ir, under its ``tool:`` row.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - lock, size, design, structure, placement, crossings, equiv, macros, grid, corners,
       parasitics, sdc, constrained, exceptions, levels, goals, record
     - pass; 14,778 cells synthesized, 20,697 placed; 493,388 cells over both levels
   * - bench, coverage, gatesim, mutants
     - pass: 156.9 cycles per block, 100% lines and branches, mutants 96.7% (control 95.0%)
   * - slack
     - pass in both modes at every corner: setup +24.0 ps (slow), +154.2 ps (typical),
       +207.6 ps (fast); hold +30.8 ps (slow), +17.5 ps (typical), +10.2 ps (fast)
   * - clocks
     - pass: port skew 42.5 ps against 50 ps (``u_stripe_dist.head_tag[12]``, 0 of 455 port
       registers over), where ``signoff_4`` read 53.1 ps; clock-pin slew 48.9 ps; clock skew
       62.6 ps
   * - routing
     - no violation, no short, no open; 397,177 um of wire
   * - drc, lvs
     - pass
   * - electrical
     - no pin over 320 ps at any corner (worst 193.1 ps at the slow corner)
   * - power
     - 879.47 mW for the block, the partitions counted with their own run's power
   * - ir
     - open: 4.74% on VDD at ``u_part3`` and 3.93% on VSS at ``u_part1`` against 2.2%, the same
       figures as in ``signoff_4``, from the way the analysis feeds a hardened block's current
       (``signoff/pending``, row ``mfsr_top:ir``). ``make top-ir`` stands in for it.

An earlier top run had started at once after the partition's first run, while the partition's
second run then emptied its report folder. Its power check counted the partitions as nothing
(8.7 mW) and its ir check passed on that, so it was stopped after 47 minutes and its figures are
not used. The top's run above started only once the partition's second run had ended.
