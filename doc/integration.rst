Macaw-MFSR integration notes
============================

``mfsr_top`` is a block of 919.566 x 333.720 um. It holds eight placements of the hardened
partition ``mfsr_part`` (227.07 x 151.20 um), four above and four below a spine of 27.0 um that
carries the logic of the top itself. The stream ports sit on the west and east ends of the spine,
and the APB and test ports on the south edge. The block has a power mesh on M7 to M9 and expects
bumps over its whole area. Ports, registers and resets as seen by a testbench are
specified in the Macaw-MFSR interface document, and the buffers and macros of a partition in the
Macaw-MFSR memory map. Each figure names the run that gave it. Release run 3 (commit e74375f) is the
last complete rebuild of both levels.

Hand-off views
--------------

``make handoff`` collects the views of both levels from their final databases in
``build/handoff``, one folder a level, and lists each file in ``MANIFEST.txt`` with its level,
corner or mode, size, run and commit (``HANDOFF_RUN`` names the run). It fails on a missing or
empty file, on a partition view that differs from the one read by the sign-off of the top, and on
a top GDS that does not hold the routed partition eight times.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - File
     - Content
     - Corner or mode
   * - ``mfsr_part.gds``, ``mfsr_top.gds``
     - layout, that of the top with the partition layout merged
     -
   * - ``mfsr_part.lef``, ``mfsr_top.lef``
     - abstract, obstruction over the whole die on every routing layer used
     -
   * - ``mfsr_part_<corner>.lib``, ``mfsr_top_<corner>.lib``
     - timing model, each corner written in a separate session from constraints without a
       driving cell on the clock ports
     - slow, typical, fast
   * - ``mfsr_part_synth.v``, ``mfsr_top_synth.v``
     - synthesized netlist
     -
   * - ``mfsr_part.v``, ``mfsr_top.v``
     - final netlist, that of the top with the partitions as instances
     -
   * - ``mfsr_part.spef``, ``mfsr_top.spef``
     - parasitics, from the single set of extraction rules of the kit, for all corners
     - every
   * - ``<level>.<mode>.sdc``
     - constraints as committed, which source ``sdc.tcl`` of the sign-off for the port budgets
     - func, shift
   * - ``<level>.<mode>.<corner>.resolved.sdc``
     - the same constraints with each port budget written against its reference pin, usable
       without ``sdc.tcl``
     - func, shift at each corner

The partition LEF and Liberty are the files that the flow and the sign-off of the top read. The
Liberty view of the top keeps the scan arcs, with ``scan_en`` free and ``test_mode`` held at 0. Left
free, ``test_mode`` opens the reset bypass and adds combinational arcs from ``rst_n``, ``presetn``
and ``test_mode`` to 185 outputs that exist only in test.

Floorplan
---------

.. figure:: images/mfsr_part.png

   The partition after detailed route (``part_route_10``) with its signal wires, without the
   power grid and fill. Seven two-high SRAM stacks stand along the far edge with their capture
   registers in the channels, and every pin lies on the spine edge at the bottom.

Partitions 0 to 3 stand west to east above the spine, unmirrored (R0). Partitions 4 to 7 stand
below it, mirrored about the x axis (MX), so that the pin edge of each partition faces the
spine. Partition ``u_part<c+4>`` is the one opposite ``u_part<c>``, and both form column c.

.. list-table:: Partition placement in ``top_route_15``
   :header-rows: 1
   :widths: 22 14 32 32

   * - Instance
     - Orientation
     - Lower left corner (um)
     - Pin edge
   * - ``u_part0`` to ``u_part3``
     - R0
     - (2.160 + 229.392c, 180.360)
     - lower edge, y = 180.360 um
   * - ``u_part4`` to ``u_part7``
     - MX
     - (2.160 + 229.392c, 2.160)
     - upper edge, y = 153.360 um

The column pitch of 229.392 um is a multiple of 0.432 um, the least common multiple of the M5
track pitch (0.048 um) and the site width (0.054 um), so every partition pin lands on an M5 track
of the top. The channels between neighbouring partitions are
2.322 um wide and the margin of the block is 2.16 um. The spine runs from y = 153.36 to 180.36 um,
and its rows stop one row short of the partitions. Two blocks of rows in the channel between
``u_part5`` and ``u_part6`` hold the buffers of the south inputs.

Pins
~~~~

All signal pins of the partition are on its pin edge, on M5, at least four tracks apart. The
positions below are in partition coordinates and hold in both orientations, since MX keeps x.

.. list-table:: Partition pins in ``part_route_9``
   :header-rows: 1
   :widths: 46 10 22 22

   * - Group
     - Pins
     - x (um)
     - Layer
   * - ``px_*``
     - 142
     - 13.8 to 40.8
     - M5
   * - ``blk_*``
     - 148
     - 72.7 to 100.9
     - M5
   * - ``clk``
     - 1
     - 113.52
     - M5
   * - ``stat_*``
     - 2
     - 115.9 to 116.1
     - M5
   * - ``cfg_*``, ``rst_n``, ``scan_en``, ``scan_*``, ``test_mode``
     - 35
     - 136.3 to 142.8
     - M5
   * - ``VDD``, ``VSS``
     - 28 each
     - 2.16 to 224.91
     - M6

.. list-table:: Top pins in ``top_route_15``
   :header-rows: 1
   :widths: 40 10 12 38

   * - Group
     - Edge
     - Layer
     - Position
   * - ``in_*``
     - west
     - M4, M6
     - y = 154.1 to 179.7 um, inside the spine
   * - ``clk``
     - west
     - M6
     - y = 166.86 um, the middle of the spine
   * - ``out_*``
     - east
     - M4, M6
     - y = 154.1 to 179.7 um, inside the spine
   * - ``scan_in[15:0]``, ``scan_out[7:0]``, scan ports 32 and 33
     - west
     - M4
     - inside the spine
   * - ``scan_in[31:16]``, ``scan_out[31:24]``, scan ports 34 and 35
     - east
     - M4
     - inside the spine
   * - ``scan_out[23:8]``
     - south
     - M7
     - x = 372.7 to 603.9 um, below the scan pins of ``u_part5`` and ``u_part6``
   * - APB inputs that drive logic, ``pclk``, ``presetn``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[36]``
     - south
     - M7
     - x = 452.8 to 462.8 um, around the foot of the channel between ``u_part5`` and ``u_part6``
   * - APB outputs, ``scan_out[36]``, ``apb_paddr[1:0]``, ``apb_pwdata[31:9]``
     - south
     - M7
     - x = 386.2 to 441.4 um, over ``u_part5``

The south pins cross the lower row on M7, over the partition, because the partition abstract
blocks M1 to M6 over its whole die. Each south input that drives logic enters through a buffer at
the foot of the channel and a repeater halfway up it, and each south output is driven by a
``BUFx12f`` in the spine. The address bits [1:0] and the write data above bit 8 drive nothing.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Layer
     - Partition
     - Top
   * - M1
     - rails
     - rails in the spine
   * - M2
     - rails, signals
     - rails in the spine, signals
   * - M3
     - signals
     - signals, supply straps of the channel rows
   * - M4
     - signals, the macro pins
     - signals, west and east pins
   * - M5
     - signals, power straps (a VSS and VDD pair every 5.4 um), signal pins
     - signals
   * - M6
     - signals, supply pins
     - signals, west and east pins
   * - M7
     - not used
     - signals, power straps, south pins
   * - M8, M9
     - not used
     - power mesh, bumps on M9

Power
-----

The supply pins of a partition are 28 horizontal M6 stripes of each net, 0.288 um wide, across the
whole core width (x = 2.16 to 224.91 um), with one VDD and one VSS pin every 5.4 um. The mesh
of the top joins them from above.

.. list-table:: Top mesh
   :header-rows: 1
   :widths: 12 14 18 56

   * - Layer
     - Width
     - Pitch, a net
     - Use
   * - M9
     - 1.6 um
     - 10.8 um
     - vertical straps under the bumps, V8 arrays to every M8 strap
   * - M8
     - 1.6 um
     - 10.8 um
     - horizontal straps, V7 arrays to every M7 strap
   * - M7
     - 0.544 um
     - 10.8 um
     - vertical straps, a V6 array of 6 cuts on every partition pin that they cross (20 or 21 on
       each pin)

Bump sites alternate between VDD and VSS on a 21.6 um grid, so that the sites of one net are
43.2 um apart, inside the limit of 45 um over the partitions in the specification. The sign-off
configuration of the top lists all sites (``signoff/mfsr_top.toml``, written by
``make top-bumps``).

Under the sustained workload a partition draws 108.81 mW (run 6) and the block 879.30 mW (run 7).
In ``signoff_4`` 83.4 mW of a partition's power was in the macros, which count 3 mW each at full
load on top of their simulated power.

Static drop
~~~~~~~~~~~

The drops of the two levels add. The analysis of the partition holds its M6 pins at the supply
and finds the drop from those pins to its cells. The analysis of the top feeds the current of each
partition into those pins and finds the drop from the bumps to them. A cell inside a partition
sees both in series, so the 3% of each rail is shared out, 0.8% to the partition and 2.2% to the
top. The top takes the larger share because the macro row of each partition draws about
2.6 W/mm2 along the edge of the die, beyond the last row of bumps (finding R10).

.. list-table:: Static drop
   :header-rows: 1
   :widths: 36 12 12 12 28

   * - Analysis
     - Limit
     - VDD
     - VSS
     - Run
   * - partition, sign-off's ``ir`` check
     - 0.8%
     - 0.34%
     - 0.35%
     - run 6
   * - top, ``make top-ir``
     - 2.2%
     - 1.84%
     - 1.85%
     - run 7
   * - sum of the two rows above
     - 3%
     - 2.18%
     - 2.20%
     -
   * - top, sign-off's ``ir`` check
     - 2.2%
     - 4.74%
     - 3.93%
     - run 7

The sum is an upper bound, because the worst spot of the top lies at the south input buffers at the
foot of the middle channel, where the share of the partitions is nil. The analysis of the sign-off
feeds the whole current of each partition in at the middle of its pins and reads a drop that lies
mostly along the 0.288 um pin. The check therefore stands under a ``tool:`` row in
``signoff/pending``, and ``make top-ir`` stands in for it (Macaw-MFSR specification, section Static
drop of the top).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Clock
     - Frequency
     - Entry
   * - ``clk``
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
     - west edge of the top at the middle of the spine, M6
   * - ``pclk``
     - 100 MHz in both modes, asynchronous to ``clk``
     - south edge with the APB, M7

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty. The only paths between them are
the request and acknowledge of ``cfg_cdc``, its held words and the interrupt synchronizer, each
bounded to one core period in the constraints.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The ``clk`` pin of the partition is in the middle of its pin edge. Its tree is built inside the
partition, and the timing model gives the arrival at the earliest and the latest register as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``. The mean arrival over all
registers is written beside each model, and the port budgets of both levels count from it.

.. list-table:: Insertion delay of ``part_route_9`` in its timing models
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Corner
     - Transition at ``clk``
     - Earliest register, rise and fall
     - Latest register, rise and fall
     - Mean register latency
   * - slow
     - 77 ps
     - 261.7, 293.6 ps
     - 390.9, 423.2 ps
     - 300.5 ps
   * - typical
     - 57 ps
     - 195.9, 211.6 ps
     - 303.7, 329.5 ps
     - 225.3 ps
   * - fast
     - 47 ps
     - 158.1, 166.4 ps
     - 260.5, 280.1 ps
     - 182.4 ps

Each model is written with the transition that the trunk of the top gives a partition ``clk`` pin at
that corner (run ``top_route_10``). The sign-off of the partition read 110.1 ps of skew and 330.7 ps
of latency at the slow corner. The models of release run 3 give mean register latencies of
300.86 ps (slow), 225.69 ps (typical) and 182.80 ps (fast), and those of run 6 298.62 ps,
223.73 ps and 181.09 ps.

Top clock tree
~~~~~~~~~~~~~~

The top-level ``clk`` tree starts with a trunk of ``BUFx12`` placed by the flow, a binary tree of
equal branches from the middle of the spine to eight taps, each under one eighth of the spine.
The tree builder serves each tap with LVT buffers for the top-level registers. The ``clk`` pin
of each partition hangs on the trunk node that stands at the middle of its column, so the two
partitions of a column share one node.

The trunk is balanced to the partition registers, not to their ``clk`` pins (finding R9). The
arrival at the registers of a partition is taken as the arrival at its ``clk`` pin plus the mean
register latency of its slow model. Delay buffers (``BUFx4``, counted at 25 ps) are then added in
two steps. They are added first ahead of each tap whose registers arrive early, until each tap is
within half a buffer of the latest, and then ahead of the taps or of the partition pins, whichever
side is early. The balance is computed without derates (``flow/mfsr_top/cts.tcl``).

.. list-table:: Clock arrival at the registers
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Top's registers
     - Partitions' registers
     - Run
   * - after balancing, slow corner, placement estimate
     - 825.5 ps
     - 839.6 ps
     - ``top_route_15`` (the tree of ``top_route_14``)
   * - after balancing, slow corner, placement estimate
     - 889.7 ps
     - 883.0 ps
     - ``top_route_16``
   * - after balancing, slow corner, placement estimate
     - 890.2 ps
     - 882.9 ps
     - release run 3
   * - after balancing, slow corner, placement estimate
     - 881.4 ps
     - 882.9 ps
     - run 7
   * - both levels timed flat, slow corner
     - 897.6 ps
     - 881.9 ps
     - ``flat_timing_3``
   * - both levels timed flat, fast corner
     - 558.5 ps
     - 553.5 ps
     - ``flat_timing_3``

The tree of ``top_route_14`` was balanced to a mean latency of 290.0 ps, read from trial models of
``part_route_7``, where the models of ``part_route_9`` give 300.5 ps. ``pclk`` enters through the
port buffer and repeater of its crossing and has a separate tree.

Resets
------

Each reset pin enters only ``reset_sync`` cells, which assert at once and release on their clock.
Their two flops are the only ones with an asynchronous reset, and they stay out of the scan
chains. All other registers reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Synchronizer
     - Clock
     - Pin
     - Drives
   * - ``u_core_reset``
     - ``clk``
     - ``rst_n``
     - a register chain of five stages. Partitions of column c take stage c and the top units
       stage 4, so that no partition leaves reset after the units that talk to it. Placed near the
       ``rst_n`` pin.
   * - ``u_west_reset``
     - ``clk``
     - ``rst_n``
     - the gate that holds ``in_ready`` low, at the west edge
   * - ``u_east_reset``
     - ``clk``
     - ``rst_n``
     - the gates that hold ``out_*`` low, at the east edge
   * - ``u_apb_core_reset``
     - ``pclk``
     - ``rst_n``
     - the hold of APB completions during a core reset
   * - ``u_apb_reset``
     - ``pclk``
     - ``presetn``
     - ``apb_regs`` and the ``pclk`` side of ``cfg_cdc``

``rst_n`` alone resets the whole ``clk`` domain, the eight partitions included. The configuration
returns to its reset values, both streams stop and the blocks in flight are lost, while the
``pclk`` side keeps running and holds any APB access until the release. ``presetn`` alone resets
the APB side and abandons an access in progress, and the streams and the configuration carry on.
The cycle counts of each release are given in the Macaw-MFSR interface document (section
Resets).

In test mode each ``reset_sync`` passes its pin straight through, so the tester drives the
synchronous resets of both domains directly and holds them while it shifts. In ``func`` the
constraints bound each reset pin to its synchronizers by one core period and check no hold on it,
because only those flops receive it. In ``shift`` the bound is 3.0 ns to the registers and 6.0 ns
to the outputs that the bypass reaches.

Scan
----

Scan is full apart from the ten ``reset_sync`` flops. Each partition has 8 chains, which the top
stitches in pairs across the spine: ``scan_in[8p+c]`` enters chain c of ``u_part<p>`` (p 0 to 3),
continues through chain c of ``u_part<p+4>`` and leaves at ``scan_out[8p+c]``. The top adds four
chains of its ``clk`` registers and one of its ``pclk`` registers. No chain mixes clocks or
ends on the first stage of a synchronizer.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 42 10 26

   * - Ports
     - Content
     - Clock
     - Flops
   * - ``scan_in[8p+c]``, ``scan_out[8p+c]``
     - chain c of ``u_part<p>``, then chain c of ``u_part<p+4>``
     - ``clk``
     - 2,168 for c = 3 and 7, 2,166 for the others
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - the top-level ``clk`` registers in four runs from west to east, ordered along the clock tree
     - ``clk``
     - 849, 850, 849, 850
   * - ``scan_in[36]``, ``scan_out[36]``
     - the top-level ``pclk`` registers
     - ``pclk``
     - 63

A partition chain holds 1,083 or 1,084 flops (8,666 in all, ``part_route_9``), and the block
72,789. The longest chain takes 2,168 shift cycles, 21.7 us at 100 MHz.

.. list-table:: Scan control
   :header-rows: 1
   :widths: 22 26 52

   * - Signal
     - Shift
     - Effect
   * - ``scan_en``
     - 1
     - selects the scan input of each scan flop and enables all clock gates
   * - ``test_mode``
     - 1
     - holds the chip enable of all macros low, so shifting neither reads nor writes them, and
       passes each reset pin straight through
   * - ``clk``, ``pclk``
     - 100 MHz
     - shift clocks of their own chains
   * - ``rst_n``, ``presetn``
     - held high
     - as in the scan shift simulation

In ``func`` both ``scan_en`` and ``test_mode`` are held at 0, and the paths from ``scan_in`` are
declared false. ``make scan-in-paths`` proves from both final netlists that each scan input reaches
only scan inputs of flops whose scan enable follows ``scan_en`` without inversion.
``build/mfsr_top/scan_chains.txt`` lists each top-level chain flop by flop from scan input to
scan output. The partition chains are stitched by location after global placement, and their
order stands only in the partition netlist. The scan flops of the kit have an inverting output
alone, so each flop inverts the bit that it passes on (``scan_chains.txt`` counts 849 inversions
on the 849 flops of chain 32). ``scripts/scan_shift.py`` traces each chain and its parity from a
netlist, and ``make scan-shift-part`` and ``make scan-shift-top`` passed through all chains of
both final netlists (``signoff_4``).

Timing views and corners
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - Corner
     - Cell libraries
     - Checks
     - Partition model
   * - slow
     - SS, 0.63 V, 100 C
     - setup and hold, both modes
     - ``mfsr_part_slow.lib``
   * - typical
     - TT, 0.70 V, 25 C
     - clock-pin slew (60 ps), power and static drop
     - ``mfsr_part_typical.lib``
   * - fast
     - FF, 0.77 V, 0 C
     - setup and hold, both modes
     - ``mfsr_part_fast.lib``

Each corner adds 5% on-chip variation, early and late. The top-level constraints place these
external delays on the ports, counted from the mean clock arrival at the top-level registers.

.. list-table:: Top port constraints
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``in_*``, ``in_ready``
     - ``clk``
     - 450 ps
     - 3.0 ns
   * - ``out_*``, ``out_ready``
     - ``clk``
     - 400 ps
     - 3.0 ns
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns
     - 3.0 ns
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``clk``
     - 500 ps, paths from ``scan_in`` false
     - 3.0 ns
   * - ``scan_in[36]``, ``scan_out[36]``
     - ``pclk``
     - 500 ps, paths from ``scan_in`` false
     - 3.0 ns

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF. The budgets at the
partition's ports are given in the Macaw-MFSR specification (section Port budgets).

Estimates
~~~~~~~~~

Some figures rest on models and are estimates:

* The macros have a typical view only (0.70 V, 25 C), which each corner reads with a derate of
  10% each way on the macro delays. Each slack on a path into or out of a macro, at either level,
  is an estimate.
* The top is timed with the partitions as their timing models, whose figures differ from the flat
  analysis of both levels by up to 9.7 ps on ``u_part2/px_credit`` at the fast corner
  (``signoff_4``). The flat figure is the reference.
* The power of the macros is the figure of their typical view plus 3 mW a macro at full load.
* The static drop of the top comes from ``make top-ir``, which stands in for the check of the
  sign-off.
* The area that the replacement of the 256x128 macro cost is computed on the abstract outlines
  (Macaw-MFSR memory map, section Area cost).

Known misses
------------

The partition gives SIGNOFF PASS in run 6, as in release run 3. The top gives SIGNOFF OPEN in
run 7, on its present RTL, with only the static drop open, under a row of ``signoff/pending`` that
names the analysis as the cause, so the block is not signed off. Thin margins are listed too.

.. list-table::
   :header-rows: 1
   :widths: 14 18 38 12 18

   * - Level
     - Check
     - Figure
     - Limit
     - Run
   * - ``mfsr_top``
     - static drop
     - 4.74% VDD and 3.93% VSS by the sign-off's analysis, which feeds each partition's current at
       the middle of its pins, and 1.84% and 1.85% by ``make top-ir``
     - 2.2%
     - run 7
   * - ``mfsr_part``
     - clock-pin slew
     - 61.8 ps on ``u_halfpel_interp.count_sample[11]``, 3 pins over, in release run 5, on a leaf
       buffer 50 um away; 53.5 ps in run 6, where the clock ECO copied that leaf
     - 60 ps
     - release run 5, run 6
   * - ``mfsr_top``
     - port skew, margin
     - 23.9 ps. In ``top_route_16`` the trunk's east half was clocked about 40 ps after its west
       half and the skew read 42.5 ps
     - 50 ps
     - run 7, ``top_route_16``
   * - ``mfsr_top``
     - clock-pin slew
     - 68.1 ps on ``u_stripe_dist.stage_valid[1]``, 81 um from its buffer, in run 6; 41.0 ps in
       run 7, where the tree stage moved it to a copy of its buffer
     - 60 ps
     - run 6, run 7
   * - both, flat
     - hold, margin
     - +7.6 ps at the fast corner
     - 0 ps
     - run 7
   * - ``mfsr_part``
     - routing
     - the last violations of the detailed route stayed beside the M5 supply straps at x = 24.0 to
       24.5 um, y = 91.5 to 94.7 um in release runs 4 and 6, and none in release run 5; in run 6
       the clock ECO moved the cells beside it and the hold stage's route cleared what was left
     - none
     - release runs 4 to 6
   * - ``mfsr_top``
     - routing
     - one M3 spacing violation beside the M3 landing of a VSS stack from M2 to M7 at
       (15.7, 156.1) um, through the eight passes of the hold ECO, in release run 5; in run 7 one
       M3 spacing to VSS at (771.62, 166.34) um after the main route, cleared by the hold ECO's
       route in its last allowed pass
     - none
     - release run 5, run 7
   * - ``mfsr_top``
     - drc
     - 12,418 markers of M4.W.3 (M4 vertical width an even multiple of the minimum) on the M4 layer
       of the partition's vias from its M5 straps to the macros' M4 rails, 0.096 um tall; cut to
       0.024 um from run 6 on; no marker beyond the stock rules in run 7, on 626 of 3,128 windows
     - none
     - release run 5, run 7
