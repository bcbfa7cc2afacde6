Whole sign-off run of the partition, and function runs of the changed RTL
========================================================================

``signoff run signoff/mfsr_part.toml --record -j 5`` ran on the final database of
``part_route_3`` at commit 47fa2b8, which holds the RTL of the freeze. Its figures are in
``runs/signoff.csv``. A first attempt on a database in which the route repair had left 74 nets
without wires failed its parasitics check and was stopped (``runs/part_route_3.rst``). The top was
not run again: its open items are those of ``runs/signoff_1.rst``.

Partition
---------

``SIGNOFF FAIL mfsr_part`` in 80 minutes: 20 checks passed, ir failed, rtl and electrical stayed
open under their rows, and routing, drc, lvs, slack and clocks failed only because nothing failed
under their rows of ``signoff/pending`` any more. Those five rows are removed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - lock, size, design, structure, placement, crossings, equiv, grid, parasitics, corners,
       macros, exceptions, constrained, sdc, power
     - pass
   * - bench, coverage
     - pass: 156.5 cycles per block, 100% lines and branches
   * - slack
     - pass in both modes at every corner (the row ``mfsr_part:slack`` is removed)
   * - clocks
     - pass: port-register skew and clock-pin slew within their limits (row removed)
   * - routing, lvs
     - pass: no router violation, no short or open (rows removed)
   * - ir
     - open: 0.98% on VDD and 1.02% on VSS against 0.8%, worst at the clock buffer
       ``clkbuf_4_7__f_clk_regs`` at (82.8, 94.8) um, in the channel between two stacks.
       ``part_route_2`` read 0.78% and 0.75%
   * - electrical
     - open: 13 pins over the 320 ps slew limit at the slow corner and 4 at typical and fast,
       worst 419 ps on one net (``_061393_/B``); the swap-only repair does not touch slews
   * - rtl
     - open: 1,363 of 8,400 registers not proved against the RTL, 621 RTL registers without a
       partner (constant registers that synthesis removes); equiv passes
   * - gatesim, mutants
     - pass: 14 of 14 gate-level runs; mutants 80.0% by the design's own bench, the same three
       survivors as in ``mutants_1``
   * - drc
     - pass on 74 of the 368 windows (row removed)

Figures: 106.3 mW at the sustained workload, setup +5.96 ps and hold +3.89 ps on 37,318 timed
endpoints, 9,496.6 um2 of cells, 684,420 um of wire.

Changed RTL
-----------

The RTL after the freeze (commit 0bb8614: frame begin, frame-start beat, APB access across a core
reset, window read assertions) was run with ``signoff run ... --only design,bench,coverage,mutants
-j 2`` at both levels. Both passed every item.

.. list-table::
   :header-rows: 1

   * - level
     - cycles per block
     - lines, branches
     - mutants, all
     - mutants, control
   * - ``mfsr_part``
     - 156.9
     - 100%, 100%
     - 27 of 30 (90.0%)
     - 20 of 20
   * - ``mfsr_top``
     - 156.9
     - 100%, 100%
     - 29 of 30 (96.7%)
     - 18 of 20, 2 more proved equivalent

One survivor at the top is a weakness of the bench: ``u_part3.u_part_cfg.frame_begin`` inverted
as the condition that copies the configuration (mutant 94) is not caught by the sign-off bench.
The directed tests ``cfg_seam`` and ``bands_seam`` aim at this logic, but they are not among the
sign-off bench's runs and were not run against this mutant. The top's bench with the bench fix
of this commit range passed its seven runs again at the merge (``--only design,bench``,
156.9 cycles per block), and ``make directed`` passed all eight directed runs there.
