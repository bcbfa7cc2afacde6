Clock gate check in the top's mutant run
========================================

Mutant 19 of the top holds ``u_part3.lanes[1].u_sad_lane.u_clock_gate.enable`` at 1. The lane then
reloads registers that are written again before they are read, so only power changes, and every
run of the top-level bench passed. The directed runs' lane clock check reports it, but it could
not join the sign-off bench for two reasons. The mutant check simulates the top flattened into one
module, so a check bound to ``sad_lane`` finds no lane to watch there. The design check also fails
any bind in the sign-off bench. With the clock gate check in the bench's own file list it read::

   fail bench/inside: 2 places where the bench reaches inside the design: tb/clock_gate_check.sv:56 bind ICGx1_ASAP7_75t_R, tb/clock_gate_check.sv:62 bind mfsr_tb

The new check ``tb/clock_gate_check.sv`` is therefore bound into the kit cell
``ICGx1_ASAP7_75t_R``. The flattened top still contains its 64 instances. The top-level bench raises
``design_idle`` from 100 to 500 cycles after the last block of a video run, and no gated clock may
rise in that time outside shift. The check runs in an ``[[extra_bench]]`` of the top's sign-off,
which is ``test=ties`` of the same bench with the check added. Its run printed::

   clock gate check: 64 gates, 25600 gate cycles idle, 0 gated edges in them

``make gate-check-bad`` (part of ``make directed-bad``) builds the bench on a copy of ``sad_lane``
with its enable tied high. ``test=ties`` then stopped with::

   %Error: clock_gate_check.sv:32: Assertion failed in mfsr_tb.dut.u_part0.lanes[0].u_sad_lane.u_clock_gate.u_icg.u_clock_gate_check: ... gated clock rose while the design was idle

In the mutant check, mutant 19 failed in the same way at ``u_part3.lanes[1]``.

Results
-------

Both runs were ``signoff run signoff/mfsr_top.toml --only lock,design,bench,mutants -j 2`` on the
working tree after commit 5e1697a, and both drew the same 30 mutants over all modules and 20 in
control logic.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - all modules
     - 29 of 30
     - 30 of 30 (29 by the top-level bench alone)
   * - control logic
     - 19 of 20
     - 19 of 20
   * - survivors
     - 19, 104
     - 104
   * - time of the bench check
     - 247 s
     - 479 s
   * - time of the mutant check
     - 1,830 s
     - 1,833 s

The bench check ran the same seven runs both times, and the machine was more heavily loaded in
the second run. ``--only lock,design,coverage`` then passed in 151 s, with 100.0% of lines and
branches by the top-level bench alone, as before.

Not run
-------

The gate-level runs were not run, since this tree has no netlists. The extra bench counts for
neither gatesim nor a release, where the top stays at 29 of 30. The partition's sign-off was left
as it was, because its survivors 4, 13 and 30 are not clock gate mutants. ``make directed`` was not
run, and its file list does not include the new check.
