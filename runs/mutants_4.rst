Partition mutants on the top-level bench alone
==============================================

At a release the mutant bars of the partition bind on the top-level bench (``mfsr_tb``) alone, and
``mfsr_part_tb`` no longer counts. ``signoff run signoff/mfsr_part.toml --only
lock,design,bench,mutants -j 2`` ran twice on the working tree after commit 759a7b3: first as
committed, then with two more runs of the top-level bench, ``test=order`` and ``test=test_mode``, in
the partition's list in ``designs/mfsr_part.json``. Commit c759d95 holds that bench and list. Both
runs drew the same 30 mutants over all modules and the same 20 in control logic.

::

   before: note: all: 83.3% by the design's own bench alone, which is what binds at a release
   after:  note: all: 90.0% by the design's own bench alone, which is what binds at a release
   both:   note: control: 95.0% by the design's own bench alone, which is what binds at a release

Test mode
---------

Mutant 9 (``sram_256x64.sv:10``) holds ``ce_in`` of the low macro of band buffer 0 at 1. With
``test_mode`` low it only adds idle reads whose data no register takes. With ``test_mode`` high the
macro still takes every write, where the specification holds ``ce_in`` low. No top-level run raised
``test_mode`` during video.

``test=test_mode`` runs two frames of the still three-band case ``still``. Once every stripe has
finished frame 0, it raises ``test_mode``, sends the references of band 0 of frame 1 inverted, and
lowers it 1,000 cycles after the last of them. Each band comes back to the reference slot it had
in frame 0, so the blocks of frame 1 match the model only if no inverted word reached a macro. In
the mutant check::

   MISMATCH frame 1 block stripe 0 row 0 column 0 (tag 00000): crc 33e531f1, expected d38a58a3

Top rows of the window
----------------------

Mutant 18 (``halfpel_interp.sv:485``) clears bit 5 of the even-column pixel of neighbourhood row 0,
the row above the block, when that row is row 0 or 1 of the 24-row read word. Only an upper-row
block outside the first band with an integer vector of -6 or -7 rows takes that row, and it reaches
an output only when the refine ends half a pixel higher. The top-level runs had one-band frames, or
four bands in a first frame without references (``test=reset_core``), so none of them took it.

``test=order`` was in the bench but in no list. It now runs the case ``short`` whole: three two-band
frames moving by (-3, 5) pixels a frame, each sent with the whole current band first. In frame 2
the older reference lies (-6, 10) away, beyond the search range, so some blocks of band 1 end half a
pixel up. Nine blocks of frame 2 differed, all on block row 2 and in seven stripes::

   MISMATCH frame 2 block stripe 2 row 2 column 14 (tag 4010e): crc b5a779b7, expected 6aee6902

Before the mutant check, each new run was tried against its mutant alone. The bench was built with
Verilator on copies of ``win_buffer.sv`` and ``halfpel_interp.sv`` that make the change of each
mutant, and run with ``+test=test_mode`` and ``+test=order``. The lines above are the first failing
lines of those runs, and the mutant check printed the same ones. Without the changes both runs
passed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - runs of ``mfsr_tb`` in the partition's list
     - 7
     - 9
   * - wall time of those runs in the bench check
     - 27 s
     - 49 s
   * - all modules, ``mfsr_tb`` alone
     - 25 of 30 (83.3%)
     - 27 of 30 (90.0%)
   * - control logic, ``mfsr_tb`` alone
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)
   * - all modules, with ``mfsr_part_tb``
     - 27 of 30
     - 27 of 30
   * - time of the mutant check at 2 jobs
     - 1,017 s
     - 1,131 s

The bench check noted "the runs took 49 s in all; over 40 s makes gatesim and mutants slow".
``signoff run signoff/mfsr_top.toml --only lock,design,bench -j 2`` passed the top's seven runs
with the new bench at 156.9 cycles per block. The top's list was left as it was, since its own
bench already passes its bars and each new run would add about 9 s to every mutant and gate-level
run of the top.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Change
     - Why no top-level run catches it
   * - 4
     - ``win_writer.sv:138``, ``!arrival_entry`` stuck at 1 in the update of ``older``
     - two beats of one role can be written in swapped order, to their own words, and no reader
       was found to take either word in that cycle
   * - 13
     - ``win_buffer.sv:118``, ``incoming_hit[2]`` stuck at 0
     - every write to buffer 2 goes through the holding register a cycle later, with the same
       data, address and written count
   * - 30
     - ``win_buffer.sv:163``, reset value of ``side_macro`` stuck at 1
     - the stray side response after reset is overwritten before any use
   * - 105 (control)
     - ``win_writer.sv:139``, ``older`` set to 1 whenever no arrival sets it
     - caught only by ``mfsr_part_tb``, where the 130-band run stalls with current pairs 7 and 8 of
       band 3 in the writer's two slots, the newer marked older and waiting for a release that needs
       the older. There the beats reach the partition back to back. At the top the credits return
       one partition column a cycle, and ``u_part0`` took one beat about every 7 cycles in the runs
       traced for this record, so two beats of one role seldom meet in the slots. A copy with that
       change, built without assertions as the mutant check runs, passed all nine runs and six
       longer multi-band runs of the top-level bench. A trial copy of the bench that sent pairs 7
       and 8 of band 1 back to back after a pause did put them in the slots in the wrong order, but
       pair 8 was already free to write, so the two were only swapped. The stimulus at the top ports
       is still open.

The reasons for 4, 13 and 30 come from reading the RTL, as in ``mutants_1``, and no proof was run.
With assertions on, copies with the changes of 4 and 105 stop ``test=order`` at 10.4 us on the
write-order assertion of ``win_buffer`` ("write of sequence 263 out of order (role 0)"), so the
swapped writes do occur at the top. The mutant check leaves assertions out, and no block differed.

Not run
-------

``signoff run signoff/mfsr_part.toml --only lock,design,bench,coverage -j 2`` then passed on the
same tree in 171 s, with 100.0% of lines and branches by the top-level bench alone. The gate-level
runs on the synthesized and final netlists, the top's mutant check and ``make directed`` were not
run with the new bench. With the two new runs a pass over the runs at RTL took 49 s in the bench
check instead of 27 s. They add more at gate level, where they were not tried.
