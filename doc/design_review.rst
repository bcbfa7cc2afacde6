Macaw-MFSR design review
========================

Before design work the architecture was checked against the requirements for faults that a concrete
case can show. Each finding below gives that case, its severity, the fix taken into the Macaw-MFSR
specification and the test or run meant to catch it. Runs written as ``test=NAME`` are runs of the
top-level testbench, which compares each output block with the reference model, fails on a duplicate
tag and fails when no beat moves for 40,000 cycles. ``latency``, ``part_candidates``,
``part_edges``, ``part_motion`` and ``part_pan`` are unit tests of one partition, run outside
sign-off. ``mfsr_part_tb`` is a bench of one partition that sign-off counts for the mutants of the
partition outside a release. At a release only the top-level bench counts (``mutants_4``). It runs a
130-band frame, test mode held during a frame, the current-band-first order with input gaps and
four-band frames under east stalls.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With one in-order write queue, the fuse of block (0, lower) waits for current pairs 4 to 6
       while the reference beat of pair 2 waits for the search to leave pair 2. The input queue
       fills, ``in_ready`` falls for all eight partitions and band 0 never ends.
     - serious
     - Reference pair c-8 travels beside current pair c, so the current band leads by eight pairs,
       and ``win_writer`` queues each frame role apart.
     - ``test=workload`` sends the documented order back to back for four frames and
       ``test=reset_core`` for a four-band frame. ``test=ties`` sends the whole current band
       first.
   * - R2
     - With the search on block (10, upper), writing seven pairs ahead of the search lets band b+1
       pair 32 land on band b pair 24, which block (10, lower) and the fuse of blocks 9 and 10
       still read. Reference pairs behind the search are still read by the refine of the previous
       block at vector (-8, -8). The pixels come out wrong with no error.
     - serious
     - Each word is released by its last reader, the refine for reference words and the fuse for
       current words, through release pointers in ``win_buffer``. A write waits for its word.
     - ``test=pan +seed=1`` moves band- and column-coded content by (-8, -8) per frame and stalls
       the east stream at random, which holds the fuse back. The unit test ``part_pan`` does the
       same with stalls of ``blk_ready``. The ``win_buffer`` assertion fails on any write to an
       unreleased word.
   * - R3
     - A sweep read at t is captured at t+2 and its second column enters the lanes at t+4. A refine
       read at t+1 is captured at t+3 and overwrites it. With one address for all 14 macros,
       each base read also reloads the reference capture registers.
     - serious
     - Each band buffer has a separate address, read data is steered by the kind of read, and each
       reference has two column registers, so the second column of a pair waits in
       ``column_next``.
     - The ``win_buffer`` assertion fails when a column register is reloaded before the lanes
       took its second column. ``test=workload`` and ``test=motion`` compare every block with the
       model while refine and base reads fill the free cycles. ``part_candidates`` runs the
       partition at ``CANDIDATES`` = 4, 5 and 6.
   * - R4
     - The lower block of band b at dy = +8 needs picture row 8b+16, in band b+2 and not written
       yet, for the last half-pixel line of its aligned block. Block column 119 at dx = +8 needs
       word 248, which is not written.
     - serious
     - The last half-pixel line at the +16 half-pel limit repeats the edge sample of the window, in
       the RTL and the model alike.
     - ``test=motion`` moves textured content up 4 and left 8 pixels per frame and counts every
       lower block and column 119. The unit test ``part_motion`` moves it by 8 and 8 over four
       bands in stripes 3 and 7 and needs blocks that reach the last row of the window. The
       four-state simulation checks ``out_data`` for X.
   * - R5
     - Band N-1 needs band N, which is never sent, so the partition waits forever or reads band
       N-1 pair j-8. Band 0 reads the slot of band -1, which holds an old frame or was not
       written. In the first two frames the reference buffers were not written, and 0 times X
       is X.
     - serious
     - Rows outside the picture are clamped to the edge row, bands -1 and N are not awaited,
       the frame store fills the outer margins of stripes 0 and 7, and a missing reference is
       selected out of the fusion.
     - ``test=reset_core`` runs a four-band frame with distinct top and bottom content from the
       first frame after reset. The unit test ``part_edges`` runs the same content for two frames
       in stripes 0 and 7. The four-state simulation checks ``out_data`` for X.
   * - R6
     - With the register file on ``pclk`` and copies on ``clk``, ``rst_n`` alone in band 2 returns
       the band count to 270 while the register file reads 4, and frame done goes missing.
       ``presetn`` during a pending write can send a write of 0 to address 0.
     - serious
     - One copy of the configuration on ``clk``, APB reads fetched through ``cfg_cdc``, held
       address and data without reset, an access caught by a reset performed whole or not at all,
       and beats discarded after ``rst_n`` until the frame-start beat (R15).
     - ``test=reset_core`` asserts ``rst_n`` alone in band 1 with settings other than the reset
       values, makes an access in the first ``pclk`` cycle after it, reads the registers back,
       drops a read and a write by ``rst_n`` and expects frame done after exactly four bands.
       ``test=reset_apb`` asserts ``presetn`` alone on each ``pclk`` cycle of a pending write and
       during a read, in mid-traffic, with an access in the first cycle after each.
       ``test=motion`` writes a new configuration during frame 0. ``test=workload`` writes one
       inside frame 2, after reading 2 from ``FRAMES``, and compares every block with the model,
       which applies it from frame 3.
   * - R7
     - ASAP7's scan flops (SDFH, SDFL) have no asynchronous reset. With asynchronous resets and the
       reset synchronizers in the chains, a 0 shifted into the second stage of a synchronizer clears
       the whole domain in mid-shift.
     - serious
     - Registers reset synchronously from ``reset_sync``, whose two flops stay out of the chains
       and whose output follows the reset pin in test mode.
     - Scan shift simulation through each chain with alternating and walking-one patterns
       (``make scan-shift-part`` and ``make scan-shift-top``: the 8 partition chains and the 37
       top-level chains unload what was loaded on the routed netlists of release run 3).
   * - R8
     - The listed units need about 6,700 flops and 28,000 to 34,000 cells, about 5,000 um2 of
       standard cells, which is 59% to 62% in 192 by 128 um. A fuse at 8 pixels per cycle would
       need 32 multipliers.
     - moderate
     - The fuse runs at 2 pixels per cycle, the output buffer holds one block, the top uses
       credits instead of a queue per partition, and the outline is taken from the trial scan
       netlist.
     - ``part_synth_1``, the sizing synthesis at ``CANDIDATES`` = 4, 5 and 6, and
       ``part_place_1`` to ``part_place_3``, counted per module.
   * - R9
     - Balancing the top-level registers to the partition ``clk`` pins makes partition registers
       about 120 ps late at the fast corner, so each partition input needs about 75 ps of hold
       buffering in the spine.
     - moderate
     - The top-level tree is balanced to the partition registers, from the clock latency in their
       timing views.
     - Flat hold timing at the slow and fast corners on ``px_*`` and ``cfg_*``, and the hold buffer
       count after the top-level clock tree. In ``top_route_1`` the top-level registers arrive at
       952.3 ps against 960.6 ps for the partitions' registers, and hold into the partitions is
       +276.4 ps slow and +114.5 ps fast at global route. On the routed netlists of release
       run 3, flat timing passes in both modes at both corners, with hold at +7.8 ps at the fast
       corner. ``flat_timing_3`` read +4.5 ps there, inside a partition.
   * - R10
     - The macro row of a partition draws about 2.6 W/mm2. Scaled from an ASAP7 figure of 1.3% at
       1.6 W/mm2 with bumps 50 um apart, the top reads about 2.1% over the macros against a share
       of 2.0%, while the drop inside a partition is 0.4% to 0.6%.
     - moderate
     - The limit is split as 0.8% in a partition and 2.2% in the top, and bump sites are at most
       45 um apart over the partitions.
     - The sign-off IR analysis at both levels with the real bump map (bump sites of each rail
       43.2 um apart in ``top_route_1``). In release run 3 the partition drops 0.38% on VDD.
       The sign-off analysis of the top, which feeds the current of each partition in at one
       node, reads 4.74%, and ``make top-ir``, which feeds it at the pins of the partition,
       reads 1.88%.
   * - R11
     - Blocks (30, upper) and (30, lower) of band 100 in stripe 3 carried the same tag.
     - moderate
     - ``out_tag`` carries the stripe, the block row (0 to 539) and the block column.
     - The testbench keys blocks by ``out_tag`` and fails on a duplicate, in every run.
   * - R12
     - The pipeline from read address to running minimum is exactly 7 stages for the second column
       of a pair, with no margin, and a candidate after a down step has no read of its own.
     - minor
     - The count starts at the read that brings the last column of the candidate, and the
       specification says so.
     - ``latency`` sends reads and counts the cycles to the minimum register.

A second reading of the architecture against the requirements gave four more cases. Each was run as
a directed test of the top-level testbench (``make directed``) on the RTL of the first full pass,
and the design was changed where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R13
     - A long pause of the frame store could let a search, refine or fuse read window-buffer words
       of the next band before they are written.
     - serious
     - None needed. Each sweep, refine and base read already waits on the written count of its
       frame role. Assertions on those reads and on the write order were added.
     - ``test=pause`` and ``test=pause_late`` (3,000-cycle pauses at the points of greatest lead)
       and the unit runs ``pause_s3`` and ``pause_late_s7``, with a bound check of every window
       read. They passed on the first RTL.
   * - R14
     - Each partition took a new configuration at its local frame start, so a write near a frame
       boundary split one frame between two base weights or two band counts.
     - serious
     - ``frame_seq`` begins each frame in all partitions with one broadcast, once every
       partition has finished the previous frame, and ``part_cfg`` copies the configuration only
       on it.
     - ``test=cfg_seam`` and ``test=bands_seam`` failed with CRC mismatches in stripes 1 to 3 of
       frame 2 and pass now.
   * - R15
     - After a core reset in the middle of the band-0 start beats, stripes 4 to 7 processed frame
       n and stripes 0 to 3 waited for n+1, and the west stream then stopped.
     - serious
     - ``stripe_dist`` discards all beats until one frame-start beat (band 0 of the previous
       frame for stripe 0) and opens all stripes from it.
     - ``test=reset_start`` failed with stripes 0 to 3 silent and ``in_ready`` low for good, and
       passes now.
   * - R16
     - An APB write made on ``clk`` just before ``rst_n`` was acknowledged without error but
       cleared by the reset, and some accesses completed while ``rst_n`` was asserted.
     - serious
     - ``apb_pready`` is held low during ``rst_n``. An access caught by it is made again after
       release and then completed, and only ``presetn`` abandons an access.
     - ``test=reset_pending`` failed with 30 lost writes and 16 completions during the reset, and
       passes now.

Of the tests and runs named above, the seven runs of the sign-off list (``test=workload``,
``test=reset_core``, ``test=reset_apb``, ``test=motion``, ``test=pan +seed=1``, ``test=ties`` and
``test=discard``) were repeated at gate level on the final netlists of ``part_route_10`` and
``top_route_16`` (``signoff_5``), and the same run repeated the sign-off IR analysis. Flat timing
was repeated on the same layouts (``flat_timing_3``) and on those of release run 3. The scan shift
and four-state simulations ran on the routed layouts of ``signoff_4`` and release run 3. The
directed runs of R13 to R16, the unit tests and the assertions ran on the RTL only. The partition
synthesizes to about twice the cell count in R8, as the Macaw-MFSR specification gives under Size,
and the static drop of the top stays open in the sign-off analysis for the reason given under R10.

Kit facts
---------

The same check of the architecture found two facts about the kit.

* The stock ``fakeram_256x64`` model ORs a written word into the old one and reads X after a cycle
  with ``ce_in`` low, so the testbench uses a model of the macro written for the project.
* The stock ASAP7 flow lists the SDF* and ICG* cells as not to be used, so the flow overrides that
  list to place scan flops and clock gates.
