Macaw-MFSR memory map
=====================

Each partition keeps its search window in seven band buffers inside ``win_buffer``. Each buffer
is built from two ``fakeram_256x64`` macros behind the ``sram_256x64`` wrapper, so a partition
holds 14 macros and the block 112. The top has no macros. The two macros of a buffer share the
address, chip enable, write enable and clock, and a word is read from both halves in the same
cycle. Slot rotation, the release of words and the read schedule are given in the Macaw-MFSR
specification, sections Window buffers, Release and Search schedule.

Buffers
-------

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 14 12 14 10

   * - Buffer
     - Content
     - Rows
     - Words used
     - Column pairs
     - Instance in ``u_win_buffer``
     - Stack
   * - reference 0, slot 0
     - one band of the previous frame (role 1)
     - 8
     - 248 of 256
     - 0 to 247
     - ``buffers[0]``
     - 1
   * - reference 0, slot 1
     - as slot 0
     - 8
     - 248 of 256
     - 0 to 247
     - ``buffers[1]``
     - 2
   * - reference 0, slot 2
     - as slot 0
     - 8
     - 248 of 256
     - 0 to 247
     - ``buffers[2]``
     - 3
   * - current
     - ring of the current frame (role 0)
     - 8
     - 256 of 256
     - 248 a band, 8 spare words
     - ``buffers[6]``
     - 4
   * - reference 1, slot 0
     - one band of the frame before that (role 2)
     - 8
     - 248 of 256
     - 0 to 247
     - ``buffers[3]``
     - 5
   * - reference 1, slot 1
     - as slot 0
     - 8
     - 248 of 256
     - 0 to 247
     - ``buffers[4]``
     - 6
   * - reference 1, slot 2
     - as slot 0
     - 8
     - 248 of 256
     - 0 to 247
     - ``buffers[5]``
     - 7

The three slots of a reference hold 24 rows, bands b-1, b and b+1 while band b is searched. A column
pair is the two columns 2p and 2p+1 of the 496-column window of the stripe. Stacks are numbered west
to east.

Address map
-----------

The word address of a reference slot is the pair index p, and words 248 to 255 are never
written. The current buffer is a ring, in which the n-th current band since ``rst_n`` (counted
from 0) puts pair c at address (248n + c) mod 256.

A word carries one column pair of eight rows in the layout of a west beat. The low macro
(``u_low``) stores word bits [63:0] and the high macro (``u_high``) bits [127:64], both at the
same address.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Macro
     - Word bits
     - Column
     - Pixel of row r (0 to 7) in the macro's data
   * - ``buffers[i].u_low.u_macro``
     - [63:0]
     - even, 2p
     - ``[8r +: 8]``
   * - ``buffers[i].u_high.u_macro``
     - [127:64]
     - odd, 2p+1
     - ``[8r +: 8]``

Each macro holds 256 words of 64 bits (16,384 bits), a partition 229,376 bits and the block
224 KiB. The ``ce_in`` of each macro is held low while ``test_mode`` is high.

Withdrawn macro and replacement
-------------------------------

As first specified, each buffer had one ``fakeram_256x128`` macro, seven per partition, with a whole
column pair in each word. That shape was withdrawn, and each buffer is now a pair of
``fakeram_256x64`` macros, fourteen per partition. The address map is unchanged, because both halves
take the word address of the withdrawn macro and only the bits are split between them. Capacity, the
one-cycle read of a whole column pair and the block rate stay as first specified.

.. list-table::
   :header-rows: 1
   :widths: 26 17 17 20 20

   * - Buffers
     - As first specified
     - Replacement
     - Signal pins, withdrawn
     - Signal pins, now
   * - reference 0, slots 0 to 2
     - 3 x 256x128
     - 6 x 256x64
     - 801
     - 834
   * - current
     - 1 x 256x128
     - 2 x 256x64
     - 267
     - 278
   * - reference 1, slots 0 to 2
     - 3 x 256x128
     - 6 x 256x64
     - 801
     - 834
   * - partition
     - 7 macros
     - 14 macros
     - 1,869
     - 1,946
   * - block
     - 56 macros
     - 112 macros
     - 14,952
     - 15,568

A ``fakeram_256x64`` has 139 signal pins and a ``fakeram_256x128`` 267, all on the west edge on
M4 at a pitch of 0.288 um. The 11 pins that a buffer gains are the address, chip enable,
write enable and clock of the second half.

Area cost
---------

The figures below are an estimate, computed on the abstract outlines and the floorplan settings.
They are not taken from a second layout, and they leave out taps, wiring and any change in the
placement of the logic.

.. list-table:: Inputs
   :header-rows: 1
   :widths: 40 28 32

   * - Figure
     - Value
     - Source
   * - ``fakeram_256x64`` outline
     - 16.72 x 42.00 um
     - the kit's LEF
   * - ``fakeram_256x128`` outline
     - 16.72 x 84.00 um
     - the kit's LEF, which matches the stack of 16.72 x 84 um in the first floorplan
   * - halo around each macro
     - 1.08 um
     - partition settings (``macro_halo``)
   * - gap between the halves of a stack
     - 2.16 um
     - partition settings (``macro_gap``)
   * - channel beside each stack
     - 10.28 um, of which 8.12 um of rows
     - partition settings (``channel_width``)
   * - partition core
     - 222.75 x 146.88 um, 32,717.5 um2
     - rows of ``part_route_9``'s final database, inside the die of its LEF (227.07 x 151.20 um)
   * - utilization
     - 56%
     - the specification's target

Two halves together have the outline and the macro area of the withdrawn macro. The halves of a
stack cannot abut, because the ``rd_out[0]`` pin of the upper macro lies 0.048 um above its lower
edge, within M4 spacing of the obstruction of the lower macro. The halves therefore stand one row
grid (2.16 um) apart, and each stack is 86.16 um tall against the 84.00 um of the withdrawn macro.
No row can stand in the gap, which the halos of the two halves fill, and the halos on both sides of
the stack run along it as well.

The second pin wall of a stack faces the same channel as the first, so it costs channel length
and no width. Both shapes place their pins at the same pitch, and a channel of 8.1 um would serve
either of them. The 10.28 um of the flow comes from the stack pitch of five M5 strap pitches
(27.0 um) and would apply to the withdrawn macro too. The channel beside a stack is lengthened by
the gap. Its rows hold the capture registers and are otherwise kept free for the macro pins and
their hold buffers, so they are counted as lost to the logic.

.. list-table:: Estimated cost of the replacement
   :header-rows: 1
   :widths: 34 34 16 16

   * - Item
     - Computation
     - Partition (um2)
     - Block (um2)
   * - macro area, as first specified
     - 7 x 16.72 x 84.00
     - 9,831.36
     - 78,650.88
   * - macro area, replacement
     - 14 x 16.72 x 42.00
     - 9,831.36
     - 78,650.88
   * - stack gaps with the halos beside them
     - 7 x (16.72 + 2 x 1.08) x 2.16
     - 285.47
     - 2,283.72
   * - second pin wall's channel
     - 7 x 8.12 x 2.16
     - 122.77
     - 982.20
   * - area lost to the logic
     - 7 x 27.00 x 2.16
     - 408.24 (1.25% of the core)
     - 3,265.92
   * - core growth at 56% utilization, the lost area counted as occupied
     - 408.24 / 0.56
     - 729.0 (2.23% of the core)
     - 5,832.0
   * - core that results
     - 32,717.5 + 729.0
     - 33,446.5
     - 267,572.2

At the 3:2 aspect of the floorplan, with the height rounded to the 2.16 um row grid, that core would
be about 224.42 x 149.04 um and the die 228.74 x 153.36 um. The outline was fixed at RTL freeze from
the scan netlist, whose count takes in the macros but not the gaps, so the partition absorbs the
408.24 um2 inside the frozen outline instead. The logic region under the row of stacks ends 2.16 um
lower over the 189.0 um of the row, with the lower edge of the stacks at 62.64 um against 64.80 um
for the withdrawn macro in the same core (floorplan of ``part_route_9``).

The change also costs wiring. The 128 read-data bits of a word leave the stack in two groups of
64, about 44 um apart, and must reach one capture register in the same cycle. The capture
registers of each stack are placed in its channel halfway between the two groups.

Placement
---------

The stacks stand in a row along the north edge of the partition core, unmirrored (R0), so that
all pins face west into the channel of the stack. The low half is the lower macro. The stacks of
reference 0 lie west, the current buffer in the middle and reference 1 east, each reference above
its lanes. Rows are cut 1.08 um around each macro.

.. list-table:: Stack positions in ``part_route_9`` (partition coordinates)
   :header-rows: 1
   :widths: 12 28 20 20 20

   * - Stack
     - Buffer
     - West edge (um)
     - Low half, y (um)
     - High half, y (um)
   * - 1
     - reference 0, slot 0
     - 32.022
     - 62.640
     - 106.800
   * - 2
     - reference 0, slot 1
     - 59.022
     - 62.640
     - 106.800
   * - 3
     - reference 0, slot 2
     - 86.022
     - 62.640
     - 106.800
   * - 4
     - current
     - 113.022
     - 62.640
     - 106.800
   * - 5
     - reference 1, slot 0
     - 140.022
     - 62.640
     - 106.800
   * - 6
     - reference 1, slot 1
     - 167.022
     - 62.640
     - 106.800
   * - 7
     - reference 1, slot 2
     - 194.022
     - 62.640
     - 106.800

Macro models
------------

The kit gives each shape a typical Liberty view only (0.70 V, 25 C), with a clock-to-output delay
of 218 ps and 50 ps of setup and hold on each input. The partition constraints read that view
at all corners and derate the cell delays of the macro by 10% each way, so each timing figure on a
path into or out of a macro is an estimate. Power analysis counts each macro at 3 mW on top of its
simulated power, 42 mW per partition. The behavioural model of the kit ORs a write into the old
word and reads X after ``ce_in`` was low, so the testbenches use a model of the macro written for
the project (``tb/fakeram_256x64.sv``).
