Macaw-MFSR specification
========================

Macaw-MFSR upscales 3840x2160 8-bit luma at 60 frames/s to 7680x4320. Each 4x4 block of the
current frame is matched against the two frames before it, the match is refined to half a pixel,
and the aligned blocks are fused with a bilinear 2x base of the current frame into one 8x8 output
block. Chroma is handled downstream.

The block is built on the ASAP7 PDK in two levels. The partition ``mfsr_part`` processes one
480-column stripe of the picture and is placed eight times, stripe k in ``u_part<k>``. The top
``mfsr_top`` holds the stripe distributor, the output block collector, the APB register file and
frame sequencing. The block-matching arithmetic follows the frame rate up-conversion paper listed
under References. Ports and registers are specified in the Macaw-MFSR interface document, and the
buffers and their macros are listed in the Macaw-MFSR memory map. A rule that answers a finding of
the Macaw-MFSR design review is marked with it, as in (finding R4).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock ``clk``
     - 1.0 GHz at SS, 0.63 V, 100 C
   * - APB clock ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold, with hold checked at SS and FF
   * - Cycles per block
     - at most 180 under the sustained workload
   * - Window read address to running minimum
     - at most 7 cycles
   * - Partition utilization
     - 56%, outline about 3:2, fixed at RTL freeze
   * - Channels between partitions
     - at most 10 um
   * - SLVT cells
     - at most 25% of cells
   * - Static IR drop
     - at most 3% per rail, split as 0.8% in a partition and 2.2% in the top
   * - Routing layers
     - partition M1 to M6, top M1 to M7, M8 and M9 for power
   * - Cell count
     - 64,874 per partition and about 12,000 in the top, as planned under Size

Geometry
--------

The picture has 3840 columns and 8N rows, where N is the band count (1 to 270, 270 by default).
Band b holds picture rows 8b to 8b+7.

Stripe k (0 to 7) owns picture columns 480k to 480k+479. Its window adds 8 margin columns on each
side, so local column u (0 to 495) is picture column 480k-8+u. Window columns left of the picture
repeat column 0 and those right of it repeat column 3839. The frame store fills these margins, and
only stripes 0 and 7 have them.

Column pair p (0 to 247) holds local columns 2p and 2p+1. One word is one column pair of one band,
16 pixels in 128 bits. The same layout is used by a west beat and by a window-buffer word.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bits
     - Pixel
   * - ``[8*row +: 8]``
     - even column 2p, picture row 8b+row (row 0 to 7)
   * - ``[64 + 8*row +: 8]``
     - odd column 2p+1, picture row 8b+row

Block (r, j) covers picture rows 4r to 4r+3 (block row r, 0 to 2N-1) and local columns 8+4j to
8+4j+3 (block column j, 0 to 119). Band b holds block rows 2b (upper) and 2b+1 (lower). The output
block of (r, j) in stripe k covers output rows 8r to 8r+7 and output columns 960k+8j to 960k+8j+7.

Inside a partition the blocks of a band are processed column by column, upper before lower:
(2b, 0), (2b+1, 0), (2b, 1), (2b+1, 1) and so on to (2b+1, 119). Bands and frames follow in order.

Function
--------

The model and the RTL must agree bit for bit on the function below. C is the current frame,
reference 0 the frame before it (frame role 1) and reference 1 the frame before that (frame role 2).
R stands for either reference. Pixels are read from the window of the stripe of the block, with
local columns and picture rows.

Clamps
~~~~~~

The reference window of block (r, j) spans picture rows 4r-8 to 4r+11 and local columns 4j to
4j+19. Each integer reference sample used by the search, the half-pel refinement and the aligned
block has its row clamped to the window and then to the picture (0 to 8N-1), and its column clamped
to the window. The two row ranges always intersect, so the order of the row clamps does not matter.
Current-frame samples (block pixels and base) have their row clamped to the picture only.

The integer search and the refinement stay inside the window. The window clamp acts only on the last
half-pixel line of an aligned block at a half-pel vector of +16, which would read row 4r+12 or
column 4j+20 (finding R4). For a lower block that row lies in band b+2, which is not written yet,
and for block column 119 that column would be pair 248, which is not written. The picture clamp
acts on bands 0 and N-1 (finding R5).

Integer search
~~~~~~~~~~~~~~

For each valid reference R, the 289 candidates (dy, dx) with dy and dx from -8 to +8 are
evaluated::

   SAD(dy, dx) = sum over y, x in 0..3 of |C(4r+y, 8+4j+x) - R(4r+y+dy, 8+4j+x+dx)|

The SAD is 12 bits wide (at most 4080). Each candidate has the rank (dy+8)*17 + (dx+8), from 0 to
288. The best candidate has the smallest 21-bit key {SAD, rank}, which gives the smallest SAD and,
among equal SADs, the first candidate in raster order of dy, then dx. Because the rank is part of
the key, the result does not depend on ``CANDIDATES`` or on the order in which the lanes visit the
candidates.

Half-pel sampling
~~~~~~~~~~~~~~~~~

A half-pel position (py, px) in half-pixel units addresses picture row py/2 and local column px/2.
With a = floor(py/2), c = floor(px/2) and P(y, x) the clamped integer sample, the sample S(py, px)
is:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - py
     - px
     - S(py, px)
   * - even
     - even
     - ``P(a, c)``
   * - odd
     - even
     - ``(P(a, c) + P(a+1, c) + 1) >> 1``
   * - even
     - odd
     - ``(P(a, c) + P(a, c+1) + 1) >> 1``
   * - odd
     - odd
     - ``(P(a, c) + P(a, c+1) + P(a+1, c) + P(a+1, c+1) + 2) >> 2``

Each integer sample is clamped separately, with the reference clamps for references and the picture
row clamp for C.

Half-pel refinement
~~~~~~~~~~~~~~~~~~~

Let (iy, ix) be the integer best of a valid reference and Si its SAD. In half-pixel units the
integer best is (2iy, 2ix). The eight candidates are (2iy+ey, 2ix+ex), taken with (ey, ex) in the
order (-1,-1), (-1,0), (-1,1), (0,-1), (0,1), (1,-1), (1,0), (1,1). A candidate (hy, hx) with
\|hy\| > 16 or \|hx\| > 16 is not evaluated, because the window holds no pixels for it::

   SADh(hy, hx) = sum over y, x in 0..3 of |C(4r+y, 8+4j+x) - S_R(2(4r+y)+hy, 2(8+4j+x)+hx)|

The final vector is the integer best unless some candidate has a SADh strictly below Si. In that
case the candidate with the smallest SADh wins, and a tie goes to the earlier candidate in the
order above. The final SAD Sf is the SAD of the winner.

Output block
~~~~~~~~~~~~

For Y and X from 0 to 7, the base and the aligned block of a valid reference R with final vector
(hy, hx) are::

   B(Y, X)   = S_C(8r + Y, 2(8+4j) + X)
   A_R(Y, X) = S_R(8r + hy + Y, 2(8+4j) + hx + X)

The base uses the picture row clamp only and the aligned block uses the reference clamps.

The base weight w0 is a register (1 to 63). A valid reference R gets the weight
wR = table[min(Sf_R >> shift, 31)] from the 32-entry confidence table (entries 0 to 63), with the
SAD shift (0 to 7) from a register. The output pixel is::

   acc      = w0*B + sum over valid R of wR*A_R
   wsum     = w0 + sum over valid R of wR
   recip[w] = floor((65536 + floor(w/2)) / w)          for w = 1..189
   O(Y, X)  = min(255, (acc * recip[wsum] + 32768) >> 16)

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Quantity
     - Range
     - Width
   * - pixel B, A_R
     - 0 to 255
     - 8 bits
   * - w0
     - 1 to 63
     - 6 bits
   * - wR
     - 0 to 63
     - 6 bits
   * - table index
     - 0 to 31
     - 5 bits
   * - weight times pixel
     - 0 to 16,065
     - 14 bits
   * - acc
     - 0 to 48,195
     - 16 bits
   * - wsum
     - 1 to 189
     - 8 bits
   * - recip[wsum]
     - 347 to 65,536
     - 17 bits
   * - acc * recip[wsum]
     - below 2^24
     - 24 bits
   * - O
     - 0 to 255
     - 8 bits

Because acc is at most 255*wsum and wsum*recip[wsum] is at most 65536 + wsum/2, the product stays
below 255*(65536 + 95), which fits 24 bits, and the rounded quotient stays below 256. The clip to
255 is part of the function, but no reachable input makes it act, and ``fusion_acc`` has no clip.
recip[1] = 65536 does not fit 16 bits, so ``fusion_acc`` passes acc through unscaled when the
weight sum is 1. Because wsum*recip[wsum] differs from 65536 by at most wsum/2 + 1, a block whose
terms all carry the same pixel value v gives O = v. Each output block of a frame without valid
references therefore equals its base block.

Missing references
~~~~~~~~~~~~~~~~~~

A partition counts frame starts since ``rst_n``, a frame start being the start of band 0 of a frame
in that partition. In the first frame after reset neither reference is valid, in the second only
reference 0 is valid, and from the third on both are. An invalid reference is selected out of the
fusion. Its term and its weight are not added, and its buffers are not read. Memory that has not
been written therefore cannot reach an output (finding R5).

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``win_writer``
     - takes ``px_*`` beats into two input slots, finds buffer and word from the tag and the pair
       count, holds each beat until its word is released
   * - ``win_buffer``
     - 7 band buffers of 2 macros, read and write arbitration, write holding register, sweep column
       registers, release pointers, written counts
   * - ``search_ctrl``
     - frame and band state, block waits, candidate schedule, sweep read addresses, lane control,
       merge of lane minima, release events
   * - ``sad_lane``
     - one per candidate matched per cycle, local window controls and row select, 5x4 reference
       window, 16 absolute differences, adder tree, running minimum
   * - ``halfpel_interp``
     - side reads, 6x6 integer neighbourhood per reference around the integer best, half-pel
       patches one row per cycle, aligned blocks and bilinear base two pixels per cycle
   * - ``refine_sad``
     - 4 absolute differences per reference per cycle, candidate sums over four rows, final vector
       per reference
   * - ``fusion_acc``
     - confidence table lookup, weighted sums, reciprocal table, normalization, two output pixels
       per cycle
   * - ``blk_out``
     - one-block shift register filled in raster order, four beats of 128 bits
   * - ``part_cfg``
     - staged and active copies of the configuration

Window buffers
~~~~~~~~~~~~~~

A partition has seven band buffers, each of two ``sram_256x64`` macros at the same address. The low
macro holds bits [63:0] of a word and the high macro bits [127:64], so both columns of a pair are
read in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Buffer
     - Content
     - Addressing
   * - reference 0, slots 0 to 2
     - three bands of the previous frame
     - word = pair index
   * - reference 1, slots 0 to 2
     - three bands of the frame before that
     - word = pair index
   * - current
     - a ring of 256 words of C
     - word = (248n + c) mod 256

Reference bands rotate through the three slots of their reference in write order, continuing
across frames. While band b is searched, the slots hold bands b-1, b and b+1, and band b+2 is
written over band b-1 as that band is released. The n-th current band since reset (counted
from 0) puts pair c at ring address (248n + c) mod 256. Band b+1 pair c therefore lands on band b
pair c-8, and the 8 spare words of the ring absorb the lead of the current band.

Each buffer has a separate address, chip enable and write enable. On each buffer a sweep read has
priority over a refine or base read, which has priority over a write. A write that meets a read on
its buffer waits in a holding register in ``win_buffer``. ``wr_ready`` comes from that register and
does not depend on a read request. The ``ce_in`` of a macro is the request gated by ``test_mode``,
and no macro is accessed during scan shift. An address is at the macro inputs in cycle t, the macro
samples it at the end of t, ``rd_out`` is valid in t+1 and is captured at the end of t+1. ``rd_out``
is used only in the cycle after a read, because the macro output is undefined otherwise.

Read data is steered by the kind of read, and refine and base reads do not load the column registers
of the sweep. Each reference has two 192-bit column registers, ``column_now`` and ``column_next``,
each holding one column of the 24 rows of bands b-1, b and b+1. When a sweep word arrives, its even
and odd columns are split between them, the column that the lanes take first going to
``column_now``. When the lanes take it, ``column_next`` moves into ``column_now``. The lanes select
rows from ``column_now`` with no column multiplexer in front. No word is loaded before the lanes
have taken the second column of the word ahead of it (finding R3).

``win_buffer`` also keeps the written counts (``cur_wr_count`` and one count per reference). Each
counts the pairs written since reset, 248 per band, and is updated at the end of the cycle in which
the macro write is made, and a read accepted in the next cycle sees the data. The words of a role
are written in arrival order with consecutive sequence numbers. Each count is therefore the fill
pointer of its role, and all words of that role below it have been written.

Release
~~~~~~~

A word may be overwritten only after its last reader has read it (finding R2).

* A reference slot holding band b' is read last by band b = b'+1, or by band b' itself when
  b' = N-1. Its pair q is released by the refine of block (2b+1, floor(q/2)) of that band, and the
  whole slot after the refine of block (2b+1, 119).
* Pair p of current band b is released by the fuse of lower block (2b+1, j) once 2j+6 > p, so the
  fuse of (2b+1, j) releases pairs up to 2j+5, and the fuse of (2b+1, 119) releases the whole band.
  Pairs 0 to 3 and 245 to 247 have no reader.

A word may be read only once it has been written for the band that the read names. The west stream
can pause for any length of time, so each read waits on the fill pointers and not on a lead of the
input. Before its sweep a block waits until each valid reference has band b+1 written through pair
min(2j+9, 247) and the current band b is written through pair min(2j+6, 247). The refine reads of a
block lie in the pairs and bands that its sweep read and need no separate wait, and the base reads
of band b are covered by the same wait. The fuse of lower block (2b+1, j) waits until current band
b+1 is written through pair 2j+6. Bands -1 and N and invalid references are not awaited. In a
one-band frame the block waits for band 0 of each valid reference instead, because no earlier band
has waited for it. In longer frames this rule (band min(b+1, N-1)) adds no wait. A write waits until
its word is released.

The rules are checked by assertions:

* In ``win_buffer``, a macro write fails when its word is unreleased (finding R2) or is not the next
  word of its role, and the reload of a sweep column register fails before the lanes have taken its
  second column (finding R3).
* In ``search_ctrl``, a sweep read fails when the sequence number of its word is not below the fill
  pointer of its role. A reference read is checked at its word of band b+1 (band b in the last
  band), which covers the bands below it.
* In ``halfpel_interp``, a base read of band b or b+1 fails in the same way against
  ``cur_wr_count``.

Search schedule
~~~~~~~~~~~~~~~

The 34 rows of candidates (two references, dy from -8 to +8) are divided among the lanes in runs
that stay within one reference. Each lane scans its rows in snake order (dx from -8 to +8, down one
row, dx back to -8), one candidate per cycle, and all lanes move together. A horizontal step shifts
one new column into the lane's 5x4 window. A down step takes the fifth row that the lane loaded from
the same columns earlier, so it needs no read. This is the reuse of window pixels of the frame rate
up-conversion paper, section 3.2, applied to a 4x4 block. A sweep read returns a column pair and so
serves two steps, and the sweep reads every other cycle.

Each absolute difference uses the pre-computation of the frame rate up-conversion paper,
section 3.4.1. Both
differences, reference minus current and current minus reference, are formed in parallel and a
comparison selects the positive one. The stage also adds the differences of neighbouring
columns in pairs, which takes the first level off the adder tree, and the SAD stage adds the
remaining eight sums.

Each lane registers a copy of the window controls as one-hot load and move signals and computes
the row select locally, five rows out of the 24 in ``column_now`` with the picture row clamp of the
first and last band applied. The window stage therefore starts from registers inside the lane, not
from one register in ``search_ctrl`` that drives all lanes.

Each lane keeps a running minimum of the key {SAD, rank} and loads a new candidate when its key is
smaller, as in the minimum unit of the frame rate up-conversion paper, section 3.6. The paper
recovers the vector from a count of block positions, and here the rank plays that part. Because the
rank is in the key, the lane minima can be merged in any order. The running-minimum update is a
one-cycle loop.

.. list-table:: Read-to-minimum pipeline
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Register
   * - t
     - window read address at the macro inputs
   * - t+1
     - macro read
   * - t+2
     - ``column_now`` and ``column_next``
   * - t+3
     - lane window
   * - t+4
     - absolute differences, added in pairs
   * - t+5
     - SAD
   * - t+6
     - running minimum, first column of the pair
   * - t+7
     - running minimum, second column of the pair, taken from ``column_next``

The limit of 7 cycles is counted from the read that brings a candidate's last column
(finding R12). A candidate after a down step needs no read and is not counted. The pipeline has
no spare stage, so none can be added later. The unit test ``latency`` measured 7 cycles at
``CANDIDATES`` = 4, 5 and 6.

Block pipeline and rate
~~~~~~~~~~~~~~~~~~~~~~~

A stripe has 120 x 540 = 64,800 blocks per frame. At 60 frames/s and 1.0 GHz a partition has
10^9 / (60 x 64,800) = 257 cycles per block. The limit of 180 cycles is 70% of
that, which leaves room for input stalls and gaps between frames.

The search evaluates 289 integer candidates in each reference and the refinement 8 half-pel
candidates in each, 594 evaluations in all. The 578 integer evaluations alone would take 145 cycles
on four lanes if no lane ever idled. Because the rows of a lane stay within one reference, two lanes
share the 17 rows of a reference as 9 and 8, and the longest lane takes 9 x 17 = 153 cycles. With 2
preload reads and the merge of the lane minima, the search stage takes 156 cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Stage
     - Work
     - Cycles at ``CANDIDATES`` = 4
   * - search
     - 2 preload reads, 153 candidates per lane, lane minima merged
     - 156
   * - refine
     - 4 neighbourhood reads per valid reference, 8 half-pel candidates per reference, one patch
       row per cycle
     - 40, 55 or 66 with no, one or two valid references
   * - fuse
     - 3 or 6 base reads, 64 output pixels at 2 per cycle, normalization
     - about 53

The search, refine and fuse stages and ``blk_out`` hold four consecutive blocks, so the block
interval is that of the search stage. The refine and fuse figures come from a unit bench of the
refine side with side reads accepted on half of the cycles, which is not kept in the repository.

A frame begins only when all partitions have finished the previous one (see Frame begin), so the
first block of a frame waits until the last block of the previous frame has left the slowest
partition. The sustained workload run (``test=workload``, five frames of one band in the
documented order) measured 156.9 cycles per block over the frames between the first and the
last, frame begins included, which puts the cost of a frame begin at about 215 cycles. That figure, not this
derivation, is held to the limit of 180 cycles.

On each buffer the sweep uses 2 preload reads and 8 reads per row of candidates, 74 reads in 156
cycles. The remaining 82 cycles carry the refine reads, the base reads and about one write, since
each buffer receives 248 words per 240 blocks. The refine needs up to 4 column pairs of each valid
reference, and the base needs 3 pairs of band b and, for a lower block, 3 of band b+1.

CANDIDATES
~~~~~~~~~~

``CANDIDATES`` (4 to 6) is the number of lanes, each matching one candidate per cycle. Reference 0
gets ceil(C/2) lanes and reference 1 floor(C/2), and the lanes of reference 0 come first. A
reference with m lanes gives its longest lane ceil(17/m) rows, and L is the larger of the two
references' figures. The search stage then takes 17L + 3 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 16 32

   * - ``CANDIDATES``
     - Lanes of reference 0 and 1
     - Longest lane
     - Search stage
     - Partition cells (sizing synthesis, ``part_sizing_1``)
   * - 4
     - 2 and 2
     - 9 rows
     - 156 cycles
     - 64,914
   * - 5
     - 3 and 2
     - 9 rows
     - 156 cycles
     - 69,942
   * - 6
     - 3 and 3
     - 6 rows
     - 105 cycles
     - 74,683

The setting is the smallest one whose measured interval under the sustained workload meets 180
cycles. Setting 5 costs a lane and saves no cycle. The default is 4, which measured 156.9 cycles
per block in ``test=workload`` and is the smallest of the three. The unit test
``part_candidates`` runs the partition at all three settings.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

``search_ctrl`` hands each block to the refine side as one descriptor (valid and ready), in
processing order.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Signal
     - Width
     - Meaning
   * - ``desc_valid``, ``desc_ready``
     - 1, 1
     - handshake
   * - ``desc_row``
     - 10
     - block row r, bit 0 set for a lower block
   * - ``desc_col``
     - 7
     - block column j
   * - ``desc_first_band``, ``desc_last_band``
     - 1, 1
     - b = 0, b = N-1
   * - ``desc_ref_valid``
     - 2
     - [0] reference 0, [1] reference 1
   * - ``desc_slot``
     - 6
     - slots of bands b-1 [1:0], b [3:2], b+1 [5:4], the same for both references
   * - ``desc_cur_base``
     - 8
     - ring address of pair 0 of band b
   * - ``desc_cur_seq``
     - 16
     - 248 n mod 65536, where band b is the n-th current band since reset
   * - ``desc_cur_block``
     - 128
     - current 4x4 block, pixel (y, x) at ``[8*(4y+x) +: 8]``
   * - ``desc_mv0_y``, ``desc_mv0_x``, ``desc_sad0``
     - 5, 5, 12
     - integer best of reference 0 (signed, -8 to 8) and its SAD
   * - ``desc_mv1_y``, ``desc_mv1_x``, ``desc_sad1``
     - 5, 5, 12
     - the same for reference 1

The refine and fuse stages read the buffers through one side port. A request (``rd_valid``) is
accepted when ``rd_ready`` is high, and its response (``rsp_valid``, ``rsp_data``) comes exactly 3
cycles later, in order. ``rd_cur`` selects the current buffer, ``rd_ref`` the reference, ``rd_slot``
the slots as in ``desc_slot``, and ``rd_addr`` the pair index or ring address. A reference read
returns the words of bands b-1, b and b+1 in ``rsp_data`` [127:0], [255:128] and [383:256], and a
current read returns its word in [127:0]. Words of bands that do not exist are don't-care, and the
refine side applies the clamps. An invalid reference is not requested. ``rd_ready`` depends only on
``rd_cur``, ``rd_ref`` and the read requests of the search in the same cycle. A reference request is
refused in a cycle in which the sweep reads that reference, and a current request in the two
cycles per block in which the search reads the current block. The refine side sends base reads
ahead of refine reads.

The refine side pulses ``refine_done`` in the cycle after a block's last reference read is accepted
and ``fuse_done`` in the cycle after its last base read is accepted, once per block in processing
order. For a block with no valid reference ``refine_done`` follows the accept of the descriptor.
``pipe_idle`` is high when no block is in refine or fuse. ``win_buffer`` gives the current-band
progress as ``cur_wr_count`` (16 bits), which equals 248n + c + 1 after pair c of the n-th current
band is written and 248n when that band begins, counted modulo 65536. The fuse of lower block
(2b+1, j) outside the last band waits until
(``cur_wr_count`` - ``desc_cur_seq``) mod 65536 >= 248 + 2j + 7, and it finds band b+1 pair p at
ring address (``desc_cur_base`` + 248 + p) mod 256.

``part_cfg`` keeps a staged copy, written at once by ``cfg_*``, and an active copy, loaded from it
when the frame begin (``cfg_addr`` 35) arrives. The begin also sets ``frame_open``, which the
partition's frame start (``frame_start`` from ``search_ctrl``) clears. ``search_ctrl`` starts a
frame only when ``frame_open`` and ``pipe_idle`` are high, its last descriptor of the previous
frame has been accepted and that block's ``fuse_done`` has been counted, and pair 0 of the frame's
first current band has been written. Two assertions check the copy. The one in ``search_ctrl``
fails if ``frame_open`` is high while a block of the partition is in the search, refine or fuse
stage, and the one in ``part_cfg`` fails on a begin that arrives before the previous one has
started a frame. The active copy is given to the units as ``cfg_table`` (entry i at
``[6i +: 6]``), ``cfg_base_weight``, ``cfg_sad_shift`` and ``cfg_bands``. Its reset values are
those of the register file.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``stripe_dist``
     - skid buffer at the west edge (``in_ready`` from a register), discard up to the first
       frame-start beat after reset, register pipeline east along the spine, credit counter per
       partition
   * - ``out_collect``
     - round robin over the eight ``blk_*`` streams, four beats per grant, pipeline east to
       ``out_*``
   * - ``apb_regs``
     - APB slave on ``pclk``, holding only the interrupt pin's state
   * - ``cfg_cdc``
     - carries each APB access to ``clk`` by request and acknowledge and returns its read data
   * - ``frame_seq``
     - the one copy of the configuration, status and counters on ``clk``, broadcast of ``cfg_*``,
       frame begin, band and frame counting from ``stat_*``, frame-done interrupt

Each partition has two input slots, so ``stripe_dist`` starts with two credits per partition and
sends a beat only with a credit. Configuration writes are broadcast to all partitions through a
register pipeline. ``frame_seq`` keeps for each partition a count of the bands it has finished
(``stat_band_done``) that are not yet counted, because a partition can finish several bands of a
frame before another finishes its first. A band counts as done when every count is above zero, and
each count then drops by one. The counts clear when the frame is counted, in the same cycle as its
last band. A frame counts as done when all eight partitions have pulsed ``stat_frame_done``, with
one flag per partition, since no partition begins the next frame before the frame is counted.

Frame begin
~~~~~~~~~~~

Every block of a frame, in all eight stripes, is processed with one configuration. ``frame_seq``
therefore begins each frame in all partitions with one broadcast, and a partition copies its
staged configuration to its active copy only on that broadcast. Frame k (counted from 0 after
``rst_n``) begins in the first ``clk`` cycle in which both of these hold:

* all eight partitions have pulsed ``stat_frame_done`` for frame k-1 (at once for frame 0),
* the start beat of current band 0 of frame k has been accepted on ``in_*`` for at least one
  stripe.

The broadcast is a ``cfg_*`` transfer to address 35. It waits one cycle if a register write is
being broadcast, so a write that ``frame_seq`` performs in the cycle of the begin applies to the
new frame. A partition starts the frame once the broadcast has arrived and pair 0 of its first
current band has been written. The broadcast follows the last block of frame k-1 out of all
partitions, so no block of that frame sees the new values. All partitions copy on the same
broadcast and therefore agree on the band count and on where each frame ends. The frame from which
a write applies, as seen from the ports, is given in the Macaw-MFSR interface, section
Configuration.

``stripe_dist`` reports each accepted start beat of a current band 0 with its stripe
(``frame_arrival``, ``frame_arrival_stripe``). ``frame_seq`` keeps for each stripe the number of
such beats less the frames begun, which stays between -1 and 2, and the second condition holds
when one of these counts is positive. A partition that has finished a frame waits for the others,
so the frames of different stripes must not overlap in the west stream (Macaw-MFSR interface,
section Documented order). The frame begin also requires all stripes to restart on the same frame
after ``rst_n``, because a partition that is one frame behind the others would hold back the
begin for good.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Clock
     - Frequency
     - Entry
   * - ``clk``
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
     - west edge of the top at the spine, middle of each partition's spine edge
   * - ``pclk``
     - 100 MHz in both modes
     - south edge of the top, with the APB

The top-level clock tree is balanced to the partition registers, using the mean register latency
written beside the timing view of the partition, and not to the partition ``clk`` pins (finding R9).
Balancing to the pins would make the partition registers about 120 ps late at the fast corner and
call for hold buffering on each input in the spine. The tree is described under Top clock tree
below.

The reset of each domain enters through one ``reset_sync``, which asserts at once and releases on
its clock. ``rst_n`` also passes a second ``reset_sync`` on ``pclk`` for the APB side, and one more
on ``clk`` at each stream edge, which gates ``in_ready`` in ``stripe_dist`` and the east outputs in
``out_collect``. These gates hold the ports low from the moment ``rst_n`` asserts, and the registers
behind the ports stay in reset until the last stage of the core reset releases. The two edge
synchronizers may therefore release a cycle apart from the core synchronizer. The flops of the five
``reset_sync`` are the only ones with an asynchronous reset, and in test mode their output follows
the reset pin. All other registers reset synchronously. Datapath registers have no reset where no
output can see them before they are written. The partitions receive the synchronized core reset
through register stages, so that they leave reset no later than the top units that talk to them.
Inside, a partition registers ``rst_n`` once more.

A reset of one domain alone leaves the other running (finding R6).

* ``rst_n`` resets all ``clk`` registers. The configuration returns to its reset values, the
  status and counters clear, ``in_ready`` and ``out_valid`` are low, and blocks in flight are lost.
  After release ``stripe_dist`` discards all west beats up to the first frame-start beat
  (Macaw-MFSR interface, section Frame start), and all eight partitions open on the same frame.
  Each partition also discards the beats of a role until the start beat of band 0 of that role,
  and its reference count starts again. All three roles of a partition must open on the same
  frame, because ``search_ctrl`` compares the reference written counts with the current band
  count. A stripe whose references opened one frame after its current band would wait for them
  indefinitely and stop the west stream.

  The ``pclk`` domain carries on, and no APB access completes while ``rst_n`` is asserted. The
  ``pclk`` side sees the core reset through a separate ``reset_sync`` on ``pclk``, which asserts
  with the pin and releases on the second ``pclk`` edge after it. While it is asserted,
  ``apb_regs`` holds ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` low.

  An access whose access phase had begun more than one ``pclk`` cycle before ``rst_n`` was asserted
  is held. The ``pclk`` side drops its request, because the reset clears whatever the ``clk`` side
  has done for it, and raises it again with the same address and data once its view of the reset is
  released. The access is then performed after the reset, a second time if the ``clk`` side had
  already performed it, and completes with ``apb_pslverr`` = 0 at most 10 ``pclk`` cycles (100 ns)
  after ``rst_n`` is released. Of these, 8 cycles cover the release and one round trip through both
  synchronizers, and one more is added for each synchronizer that resolves late. A read returns the
  value after the reset.

  An access whose access phase begins while ``rst_n`` is asserted is refused. It is not performed
  and completes with ``apb_pslverr`` = 1 and read data 0 at most 5 ``pclk`` cycles (50 ns) after
  the release. Because this is the only use of ``apb_pslverr``, a write that completes with
  ``apb_pslverr`` = 0 after ``rst_n`` fell is in effect after the reset, and one that completes
  with ``apb_pslverr`` = 1 is not. A write that completed before ``rst_n`` fell is undone by the
  reset.

  After the reset the ``clk`` side waits for the request to fall before it takes a new one,
  since a request that it still sees then was raised before the reset. This is safe because
  that side leaves reset seven ``clk`` cycles after ``rst_n`` is released, and the ``pclk`` side
  raises a request no sooner than three ``pclk`` cycles after it.
* ``presetn`` resets ``apb_regs`` and the ``pclk`` side of ``cfg_cdc`` and changes nothing on
  ``clk``. It is the only reset that abandons an APB access. An access pending at that moment is
  either performed exactly as sent or not at all, and the master sees no completion for it. A
  write may therefore have taken effect. The held address and data of ``cfg_cdc`` have no reset, and
  the access cannot be performed with other values. The ``pclk`` side starts no new request until it
  sees the acknowledge low.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The clock tree of the partition is built by the OpenROAD tree builder from LVT buffers (``BUFx4`` to
``BUFx12``), with clock wires estimated on M5. The builder clusters the registers into leaves of
at most 16 sinks within 30 um. With leaves of 20 sinks within 40 um, one clock pin of
``part_route_7`` reached 60.76 ps at the typical corner, against the sign-off limit of 60 ps.
Each of the eight clock gates is a sink of ``clk`` with a tree of its own under it. Two
structures are added by the flow:

* The clock pins of the macros are taken off the clock net before the tree is built, because the
  builder would give them a separate tree, clocked apart from the registers that read them. Each
  macro then gets a ``BUFx4`` beside its clock pin, fed from the input net of the nearest leaf
  buffer that drives registers, so that it is clocked like the registers of that leaf.
* Each clock gate gets ``BUFx4`` stages ahead of its clock pin until the mean latency of its
  registers is within 15 ps of that of the free registers (about 320 ps at the slow corner).

The clock pin of a clock gate sits one subtree ahead of its registers, about 180 ps at the slow
corner, and the enable of the gate has that much less time than the data input of a register.

The timing views of the partition are written one corner at a time, each with the slowest
transition that the trunk of ``top_route_10`` gave a partition ``clk`` pin at that corner.

.. list-table:: Transition at ``clk`` in the partition's views
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Transition (ps)
     - Mean register latency, ``part_route_9`` (ps)
   * - slow
     - 77
     - 300.5
   * - typical
     - 57
     - 225.3
   * - fast
     - 47
     - 182.4

Without a transition at ``clk``, each clock-to-output arc and the tree latency of the view came out
15.3 ps short at the slow corner (run ``flat_timing_2``). A Liberty view gives only the earliest and
the latest register (``min_clock_tree_path`` and ``max_clock_tree_path``). The session that writes a
view therefore also writes the mean clock arrival at the partition registers beside it
(``mfsr_part_<corner>_latency.txt``). The port budgets of both levels count from that mean.

Top clock tree
~~~~~~~~~~~~~~

The top-level ``clk`` tree starts with a trunk of ``BUFx12`` placed by the flow, a binary tree of
equal branches from the middle of the spine to eight taps, each under one eighth of the spine.
Given the whole spine, the tree builder made leaf clusters up to 270 um long in its 27 um height
and left 200 ps between the west end and the middle. Branches longer than 80 um get repeaters at
equal spacing, two on each branch of the first level and one on each of the second. The nets of
the trunk are marked dont-touch once the tree is balanced, because the repairs otherwise buffered
the long branches unevenly. In ``top_route_15`` the west half got one buffer more, and the
partition ``clk`` pins then spread over 75 ps at the slow corner. The tree builder serves each tap
with LVT buffers, and the ``clk`` pin of each partition hangs on the trunk level at the middle of
its column. The ``pclk`` tree starts after the port buffer and repeater of ``pclk`` (see
Placement).

The tree builder is asked for leaves of at most 20 registers within 40 um, but it may leave a
register farther from its buffer, mostly in a tap with few registers. A register whose clock pin
is more than 40 um from the buffer that drives it is moved to a copy of that buffer, driven from
the same input and placed at the mean of that buffer's far registers. In run 6 the tree left one
register 81 um from its buffer, and its clock pin read 68.1 ps at the typical corner, against the
sign-off limit of 60 ps; on the same placement the rule copies five buffers for eight registers.

The tree is balanced in two steps, with ``BUFx4`` delay buffers counted at 25 ps each:

1. Each tap whose registers arrive early gets delay buffers ahead of it, until the mean arrival of
   its registers is within half a buffer of the latest tap's.
2. The mean arrival of the top-level registers is compared with that of the partition registers,
   which is the arrival at their ``clk`` pins plus the mean register latency of the slow view.
   Whichever side is early is delayed by the same rule.

The balance is computed without the timing derates of the flow, since the mean is the midpoint of
the early and late arrivals. Balanced to the latest partition register instead
(``max_clock_tree_path``, 353.5 ps at the slow corner against a mean of 273.1 ps in the views of
``part_route_7``), the partitions' registers arrived 34.2 ps (fast) and 70.2 ps (slow) ahead of the
top-level registers when both levels were timed flat. All port budgets of the top moved by as much,
because the reference register of the budgets is then taken over both levels (run
``flat_timing_2``). Balanced to the mean, with the symmetric trunk, the top-level registers arrived
15.7 ps (slow) and 5.0 ps (fast) after the partition registers (``top_route_16`` and
``part_route_10``, run ``flat_timing_3``).

Scan and clock gating
---------------------

Scan is full, apart from the two flops of each ``reset_sync`` (finding R7). ASAP7's scan flops
(SDFH, SDFL) have no asynchronous reset, which is one reason for the synchronous resets. A
partition has 8 chains of about 1,090 flops (8,733 scan flops in ``part_place_4``). The top
stitches chain c of ``u_part<p>`` (p 0 to 3) to chain c of ``u_part<p+4>``, the partition opposite
it across the spine, so ``scan_in[8p+c]`` passes through both to ``scan_out[8p+c]``. The top adds
four chains for its ``clk`` registers (``scan_in[35:32]``) and one for ``pclk`` (``scan_in[36]``).
No chain mixes clocks or ends on the first stage of a synchronizer. In the RTL the partitions drive
``scan_out`` low and the top ties ``scan_out[36:32]`` low, so all ``scan_out`` bits are 0 until
scan insertion.

The top-level chains are stitched by location at global placement and stitched again along the clock
tree once it is built. The tree is walked from its root, and the scan flops of each clock net form a
group, followed by the subtrees below it in order of their mean x, so that the leaves of one branch
come before those of the next. The ``clk`` flops are cut in that order into four runs of equal
length, west to east. Chains 32 and 33 leave on the west edge and run east to west, and chains 34
and 35 leave on the east edge and run west to east, so that each chain ends at the end of its run
nearer its ports, since only ``scan_out`` has a functional budget. The one link between the two
halves of the trunk then falls in chain 33. Buffers that fed only the old links are removed, and the
nets are repaired again.

Stitched by location, 16 links crossed between two taps of the trunk, and one of them, between the
two halves, missed hold by 17.3 ps at sign-off (run ``top_route_10``). Counted on the clock tree
database of that run, the new order takes the 3,456 links across leaf nets from 2,569 to 194, and
across taps from 16 to 7 (run ``top_route_12``). Chain 33 ends where the walk cuts it, about 350 um
from the west edge, and ``scan_out[33]`` missed setup by 9.0 ps at sign-off (run ``top_route_14``).
``make scan-shift-top`` passed on the final netlist of that run.

In the ``shift`` mode both clocks run at 100 MHz with ``test_mode`` and ``scan_en`` high.
``test_mode`` holds the ``ce_in`` of all macros low, so shifting neither reads nor writes a macro.

In the ``func`` mode the top-level constraints declare the paths from ``scan_in`` false. Without
the exception, the 500 ps outside the top port and the 470 ps inside the partition would leave
nothing for the 300 to 370 um of spine wire to the partitions of columns 1 and 2. ``scan_en`` is
held low in ``func``, and an SDFH flop loads SI only with SE high, so nothing that enters at a scan
input is captured. ``make scan-in-paths`` proves the structure this rests on from both final
netlists. Each scan input reaches only SI pins of scan flops (or the ``scan_in`` of a partition,
followed inside), through buffers and inverters alone, and the SE pin of each of those flops is
driven from ``scan_en`` without inversion.

The top-level flow times both modes with one set of constraints, the functional constraints followed
by ``constraints/mfsr_top.flow.sdc``. That file leaves ``scan_en`` and ``test_mode`` free and
restores hold from the scan inputs, so that hold repair covers all shift paths, including the one
from a scan input to the first flop of a chain. Setup from the scan inputs stays false there,
because shift gives it 10 ns.

Clock gates are instantiated through ``clock_gate`` (``ICGx1_ASAP7_75t_R``), one in each
``sad_lane``, ``halfpel_interp``, ``refine_sad``, ``fusion_acc`` and ``blk_out``, which makes 8 per
partition at ``CANDIDATES`` = 4. The test enable of each is the ``scan_en`` pin. The partition
registers neither ``scan_en`` nor ``test_mode``, because a registered copy would itself be in a
chain and would change during shift. The macros are gated through ``ce_in``.

Verification
------------

The top-level testbench (``tb/mfsr_tb.sv``) drives the west stream as the frame store would,
reassembles the east stream by ``out_tag`` and compares the CRC-32 of each output block with the
reference model's, taken from a case file in ``tests/cases`` that ``model/gen_cases.py`` writes.
It fails on a duplicate or unexpected tag, on a broken stream or APB rule, and when no beat moves
on ``in_*`` or ``out_*`` for 40,000 cycles. The partition bench (``tests/unit``) does the same for
one stripe at the ``px_*`` and ``blk_*`` ports.

The directed runs bind ``tb/window_read_check.sv`` into each partition. It follows the ``px_*``
beats by the input rules of the interface, numbering the bands of each role from that role's first
band 0 after ``rst_n``, and keeps for each macro word the band and pair last written there. Each
macro write must be the next beat of its role, with its data. Each read must find the word that its
block needs: the current band b for the search and the base, band b+1 for the base of a lower
block, and reference bands b-1 to b+1 where they exist. The check is shown to fail by
``make directed-bad``, which holds the block and fuse waits open.

They also bind ``tb/lane_clock_check.sv`` into each lane. The gated clock of a lane must not rise
after four cycles with no candidate and no window move, outside shift. The check is shown to fail
by ``make directed-bad``, which holds one lane's clock-gate enable high. The unit runs include an
induction proof (``tests/unit/stream_row.ys``) that the fuse stream's row and pair are 0 whenever
the fuse stage is not streaming, which ``stream-proof-bad`` shows to fail on a stream that stops
one pair early.

Two mutants survive the top-level bench, and no test at the ports can catch them. A lane's
clock-gate enable held at 1 only reloads pipeline registers that are written again before they are
read, so it costs power alone. The inverted ``stream_row`` case match of ``halfpel_interp``
differs only where the row is not 0 outside streaming, which the proof above rules out.

The sign-off bench may not bind a check into the design, so the top's sign-off runs the top-level
bench a second time as an extra bench, with ``tb/clock_gate_check.sv`` bound into every
``ICGx1_ASAP7_75t_R``. Every video run ends with 500 cycles after its last block, and in the last
400 of them no gated clock may rise outside shift. The check is bound to the kit cell rather than
to ``sad_lane`` because the mutant check simulates the top flattened, with no ``sad_lane`` left.
It reports the first of the two mutants. It also prints the number of gates that it watched and
fails when there are none. ``make directed-bad`` shows it to fail on a copy of ``sad_lane`` whose
clock-gate enable is tied high, and that ``test=status_lag`` and ``test=status_carry`` fail on a
copy of ``frame_seq`` with one band flag per partition, cleared only when a band is counted. The
extra bench counts for the mutant and coverage checks, but not
at a release.

.. list-table:: Test plan
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Stimulus
     - Checks
   * - ``test=workload``
     - five one-band frames in the documented order, a second configuration written inside frame
       2, 12 east stalls of 1,000 cycles in the last
     - every block with the second configuration from frame 3, frame-done interrupts, cycles per
       block
   * - ``test=reset_core``
     - ``rst_n`` alone in band 1, accesses across and just after it
     - reset values, accesses refused by ``rst_n``, frame done after four bands
   * - ``test=reset_apb``
     - ``presetn`` alone on each ``pclk`` cycle of a pending write and during a read
     - each write made whole or not at all, access just after ``presetn``
   * - ``test=motion``, ``test=pan``, ``test=ties``
     - motion to the search limit, a (-8, -8) pan with east stalls and west gaps, equal SADs
     - every block, clamps, ties
   * - ``test=discard``
     - beats before band 0, role 3 beats, beats after pair 247
     - every block, reset release in test mode
   * - ``test=order``
     - whole current band first, then both references, three two-band frames moving by (-3, 5)
       pixels a frame, so that the older reference of frame 2 lies beyond the search range
     - every block, including half-pel vectors of band 1 that take the top rows of the window
   * - ``test=test_mode``
     - a still picture of three bands, ``test_mode`` high while the references of band 0 of
       frame 1 are sent inverted, once every stripe has finished frame 0
     - every block of frame 1 from the words written in frame 0, so no word sent in test mode
       reached a macro
   * - ``test=pause``
     - ``in_valid`` low for 3,000 cycles at pair columns 60 and 190 of every band step, four
       bands, three frames
     - every block, no read of a word not yet written, at least one pause in which every
       partition ran out of input
   * - ``test=pause_late``
     - whole current band first, so that the reference bands arrive late, with pauses at current
       pair 120 and reference pairs 20 and 140
     - as ``pause``
   * - ``test=cfg_seam``
     - stripe k sent 12k pair columns behind stripe 0, BASE_WEIGHT written once stripe 0 has sent
       a block of frame 2
     - frame 2 with the old base weight and frame 3 with the new one in every stripe
   * - ``test=bands_seam``
     - as ``cfg_seam``, BANDS written instead, frame 3 sent with the new count
     - frame 2 with the old count and frame 3 with the new one in every stripe, FRAMES and
       frame-done interrupts
   * - ``test=reset_start``
     - ``rst_n`` alone after the band 0 start beats of stripes 0 to 3 of a frame, before those of
       stripes 4 to 7, the frame store carrying on
     - the next frame is the first after reset in every stripe, three frames of every stripe,
       FRAMES and frame-done interrupts
   * - ``test=reset_pending``
     - ``rst_n`` alone from each ``clk`` cycle of a pending write (3 or 150 cycles long), then
       ``presetn`` alone at 2.5 ns steps of a pending write
     - no ``apb_pready`` while ``rst_n`` is asserted and at most 200 ns after it rises, a write
       completed without ``apb_pslverr`` after ``rst_n`` fell reads back, one with
       ``apb_pslverr`` was not made, a write cut by ``presetn`` reads old or new and stays so
   * - ``test=status_lag``
     - one three-band frame, stripes 0 to 6 in the documented order and then every beat of
       stripe 7, STATUS read throughout
     - every STATUS read against the bands that all eight stripes have delivered on ``out_*``,
       every value 0 to 2 read, FRAMES and frame-done interrupt, every block
   * - ``test=status_carry``
     - two two-band frames, each with every beat of stripe 7 after all beats of the other
       stripes, STATUS read throughout
     - as ``status_lag``
   * - ``latency``, ``part_candidates``, ``part_edges``, ``part_motion``, ``part_pan``
     - partition unit runs
     - read-to-minimum latency, every block at ``CANDIDATES`` 4 to 6, stripes 0 and 7, the window
       clamp
   * - ``pause_s3``, ``pause_late_s7``
     - ``px_valid`` low for 3,000 cycles at the positions of ``pause`` and ``pause_late``
     - as ``pause``, for one partition

Sign-off of the top runs the first seven top-level tests and ``test=ties`` once more with the clock
gate check, and sign-off of the partition runs the first nine, up to ``test=test_mode``.
``make ci`` runs the unit runs. The directed runs are started with ``make directed`` (all of
them), ``make directed-NAME`` (one top-level test) or
``make -C tests/unit directed``. ``make ci`` runs them too.

Floorplan
---------

The partition is about 3:2, with its long edge on the spine and all ports on that edge. Its size
follows from 56% utilization, counted as standard cells, taps and macros over the core area of the
scan netlist, with fill and decap left out. The flow removes the synthesis buffers and swaps each
flop for its scan equivalent before it sizes the core. The outline was fixed at RTL freeze (see RTL
freeze below) and is held in the flow settings, so a later netlist that would size the core
differently is reported and the outline stays.

.. list-table:: Outline, unit-list estimate and ``part_place_4``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Unit-list estimate
     - ``part_place_4``
   * - partition cells
     - 28,000 to 34,000
     - 64,869 (synthesis), 64,692 (placed)
   * - standard-cell area of the scan netlist
     - about 5,000 um2
     - 8,292 um2
   * - core area at 56%
     - about 26,500 um2
     - 32,715 um2
   * - partition die
     - about 200 x 133 um
     - 227.07 x 151.20 um
   * - partition row of the top
     - 4 x 200 + 3 x 10 = 830 um
     - 4 x 227.07 + 3 x 10 = 938.3 um

The core of ``part_place_4`` is (8,291.7 + 9,831.4 + 197.1) / 0.56 = 32,715 um2, from the area of
its standard cells, macros and taps. Its height is a whole number of 8-row steps (2.16 um), its
width a whole number of sites, and a 2.16 um margin surrounds it.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 9d5e609, and the outlines of both levels were fixed then. Eight commits
have changed ``rtl/`` since, one for each row below (9fafdab, 126548d, 97ae7a0, f79b9ce, 0bb8614,
96ddb66, 9e6e9e4 and eaf7c03, the last). Any later change to the RTL needs a reason from a report, a review
or a failing test, and is recorded with it.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - Assertions on window reads and write order in ``search_ctrl``, ``halfpel_interp`` and
       ``win_buffer``, with no change of logic
     - Macaw-MFSR design review, finding R13, checked by ``test=pause`` and ``test=pause_late``
   * - One frame begin for all partitions from ``frame_seq``, configuration copied only on it
       (``frame_seq``, ``part_cfg``, ``search_ctrl``, ``stripe_dist``, ``mfsr_part``,
       ``mfsr_top``)
     - ``test=cfg_seam`` and ``test=bands_seam`` failed (finding R14)
   * - Discard of every west beat until the frame-start beat after ``rst_n`` (``stripe_dist``)
     - ``test=reset_start`` failed (finding R15)
   * - A stripe's frame arrival counted at dispatch instead of at the input (``stripe_dist``)
     - With findings R14 and R15 merged, a start beat of current band 0 that ``stripe_dist``
       discarded ahead of the frame-start beat still counted as a frame arrival for the frame
       begin of ``frame_seq``
   * - An APB access caught by ``rst_n`` held and made after release (``cfg_cdc``, ``apb_regs``,
       ``mfsr_top``)
     - ``test=reset_pending`` failed (finding R16)
   * - A ``reset_sync`` at each stream edge for the port gates of ``in_ready`` and ``out_*``
       (``mfsr_top``, ``stripe_dist``, ``out_collect``)
     - ``in_ready`` missed setup by 15.2 ps in the extracted top of ``top_route_3`` and by
       23.7 ps at global route in ``top_route_4``
   * - The third-lane merge registers of ``search_ctrl`` built only where a reference has three
       lanes (``CANDIDATES`` 5 or 6), and the constant bit 0 of ``next_band_threshold`` in
       ``halfpel_interp`` no longer stored
     - The sign-off's register check could not pair these registers, which synthesis removes as
       constant at ``CANDIDATES`` 4, and 44 registers behind them failed it (``part_route_7``)
   * - A count per partition of the bands finished and not yet counted, cleared when the frame is
       counted, in place of one pending flag per partition (``frame_seq``)
     - ``test=status_lag`` and ``test=status_carry`` failed: STATUS fell behind when a partition
       finished a second band before the band was counted, and counted a band early in the next
       frame from a flag left over from the last

The outlines below stay as they were fixed.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Die
     - Core
   * - ``mfsr_part``
     - 227.07 x 151.20 um, 34,333.0 um2
     - 222.75 x 146.88 um, 32,717.5 um2
   * - ``mfsr_top``
     - 919.566 x 333.720 um, 306,877.6 um2
     - 915.246 x 329.400 um, 301,482.0 um2

The partition core holds its scan netlist at 55.98% utilization (standard cells, taps and macros,
floorplan of ``part_place_4``), and its die is 1.50:1. The core of the top holds the eight
partitions in two rows of four with 2.322 um between neighbours, and a spine of 27.0 um between the
rows for the top's own cells.

Size
~~~~

The planned size of the partition is corrected to 64,874 cells, the count that synthesis gives at
``CANDIDATES`` = 4 (``part_route_7``). The first estimate of about 26,000 cells left out most of the
causes listed below. The planned size of the top itself stays about 12,000 cells, and it synthesizes
to 14,778 (``top_route_10``). The size settings of the sign-off were locked at twice the first
estimate of each level (52,000 and 24,000 cells), because synthesis settings alone move a count by
half, and its size check allows 1.5 times that setting (78,000 and 36,000 cells). Nothing is added
to reach a size, and no function is left out.

The first synthesis of the partition (``part_synth_1``) gave 77,861 cells. The sizing synthesis,
which runs yosys with the flow settings once for each ``CANDIDATES`` setting, gave 64,914 cells at
4, 69,942 at 5 and 74,683 at 6 (``part_sizing_1``, commit 9d5e609). Setting 4 is the nearest to
the estimates. Its cells per module, from ``scripts/module_cells.py``, are listed below.

.. list-table:: Partition cells per module, ``part_sizing_1`` at ``CANDIDATES`` = 4
   :header-rows: 1
   :widths: 28 14 16 14 28

   * - Module
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - ``sad_lane``
     - 4
     - 18,337
     - 1,460
     - 2,132.6
   * - ``halfpel_interp``
     - 1
     - 15,472
     - 1,993
     - 1,948.8
   * - ``win_buffer``
     - 1
     - 11,873
     - 1,678
     - 1,411.1
   * - ``fusion_acc``
     - 1
     - 5,807
     - 699
     - 762.2
   * - ``search_ctrl``
     - 1
     - 4,192
     - 840
     - 542.5
   * - ``win_writer``
     - 1
     - 2,939
     - 639
     - 419.7
   * - ``blk_out``
     - 1
     - 2,390
     - 685
     - 346.8
   * - ``part_cfg``
     - 1
     - 2,038
     - 420
     - 258.8
   * - ``refine_sad``
     - 1
     - 1,517
     - 163
     - 187.4
   * - ``mfsr_part`` (own logic)
     - 1
     - 327
     - 158
     - 53.8
   * - ``sram_256x64``
     - 14
     - 14
     - 0
     - 9,631.6
   * - ``clock_gate``
     - 8
     - 8
     - 0
     - 2.1
   * - total
     -
     - 64,914
     - 8,735
     - 17,697.4

The count stays above both estimates for four reasons:

* ``win_buffer`` holds four 192-bit column registers and the 384-bit side read response.
* Each lane has local window controls and a five-of-24 row select in front of its window, which
  took the lane windows off the worst paths of ``part_place_3``.
* The refine side keeps a 6x6 neighbourhood per reference and selects patch rows from it.
* The fusion is pipelined with one adder of at most 24 bits per stage.

Synthesis maps each unpacked array to flops, one word at a time, before the memory passes of yosys,
which would first widen the arrays and rename their words. Each flop thus keeps its array name and
index, and the register check of the sign-off pairs it with the right RTL register. With this step
the partition synthesizes to 65,545 cells with 8,666 flops (run ``part_route_9``).

Placement
~~~~~~~~~

The fourteen macros stand in seven stacks of two along the north edge of the core, unmirrored (R0)
so that their pins face west, each with a 10.28 um channel on its west side. The stacks and their
order are given in the Macaw-MFSR memory map. The row of stacks is flush with the north edge of the
core and lies within half a strap pitch of its centre. The stack pitch (27.0 um) is five pitches of
the M5 power straps, and the row is set so that a pair of VSS and VDD straps stands about 1.3 um
inside each end of the rows of a channel. A channel of 8.1 um, which the pins alone would need, left
some row ends 5 um from the nearest via stack of their rail, and a clock buffer at such an end
dropped 0.98% of the supply in ``part_route_3``. With the straps at the ends of the channels, the
partition of ``part_route_7`` dropped 0.32% on VDD and 0.57% on VSS in its sign-off run.

The two halves of a stack stand 2.16 um (one row grid) apart, because the ``rd_out[0]`` pin of the
upper macro lies 0.048 um above its lower edge, within M4 spacing of the obstruction of the lower
macro. The flops loaded only from the read data of one stack, with the gates in front of them, are
held in a region of the channel of that stack, halfway between the read-data pins of the two
halves, so that both halves reach them over equal wires. The rest of each channel carries a soft
blockage, and the other logic is left to the placer. The stacks of each reference lie together, so
that its lanes can be placed below them.

All signal pins are on the south edge, which faces the spine, on M5 with at least four tracks
between pins. From west to east they are grouped in the order in which the spine meets them.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Group
     - Pins
     - Position
   * - ``px_*``
     - 142
     - west
   * - ``blk_*``
     - 148
     - middle, west of ``clk``
   * - ``clk``
     - 1
     - middle of the edge
   * - ``stat_*``
     - 2
     - beside ``clk``
   * - ``cfg_*``, ``rst_n``, ``test_mode``, ``scan_*``
     - 35
     - east

A partition has 328 ports (170 inputs and 158 outputs).

The top places partitions 0 to 3 west to east above the spine and 4 to 7 below it, mirrored about
the x axis so that their ports face the spine. Channels between partitions are at most 10 um. The
spine holds all top-level logic apart from the buffers of the south inputs, with ``in_*`` on the
west edge, ``out_*`` on the east edge and ``apb_*`` on the south edge, whose wires cross the lower
row on M7.

Routing sets the height of the spine. At any cut between two columns the spine carries the stripe
pipeline (144 wires), the block collection (150 wires), about 60 configuration and status wires
and about 30 credit, request and grant wires, about 390 tracks in all. Where a column's pin
groups meet it, the wires from the px and blk pins of both partitions turn into the registers
between them, about 150 more, so the spine needs about 540 horizontal tracks. M4 and M6 give
20.8 and 15.6 tracks per um, of which about 60% can be used beside vias and straps, so the spine
is 540 / 21.8 = 24.8 um, rounded up to 100 rows (27.0 um). The cells of the top itself (about
3,000 um2 with scan, repair and the tree) would need only 3.3 um over the 915 um of the spine.

The column pitch of 229.392 um is a multiple of 0.432 um, a common multiple of the M5 track pitch
(0.048 um) and the site width (0.054 um), so
every partition pin lands on an M5 track of the top, and the channel between neighbours is
2.322 um. The scan inputs of the partition chains and the scan ports of the top-level ``clk``
chains sit on the west and east edges inside the spine rather than on the south edge, because from
there a scan input would cross the lower row on M7 unbuffered. So do the scan outputs of the
outer columns. The scan outputs of the two middle columns leave by the south edge, straight
below the scan pins of their lower partition, in a crossing of about 150 um on M7 driven by a
buffer in the spine. Routed along the spine to the west or east edge, their wires ran 320 to
380 um, and ``scan_out[8]`` missed setup by 107.6 ps at global route (run ``top_route_8``), with
301 ps of its path in the spine buffers after 613 ps from the partition clock pin.

No buffer can stand on a crossing of the lower row, so the port buffer of each of the 52 south
outputs is sized up to ``BUFx12f`` after placement, and its net is excluded from all later
repairs.
Left to the repairs, each such net met the 100 um wire limit with one more buffer at the spine
end, nine in a row ahead of ``scan_out[16]``, which then missed setup by 6.3 ps at sign-off (run
``top_route_13``).

The APB, ``pclk``, ``presetn``, ``rst_n``, ``test_mode``, ``scan_en`` and ``scan_in[36]`` are on the
south edge. Each of the 28 south inputs that drive logic has its pin around the foot of the
channel between ``u_part5`` and ``u_part6``, in a region centred on the channel that allows 8 M7
tracks (0.512 um) a pin (452.8 to 462.8 um in run ``top_route_13``). It enters through a ``BUFx4f``
at the foot of that channel and a ``BUFx4f`` repeater halfway up it. The floorplan adds two blocks
of rows in the channel for them, each of seven rows with four buffers, which keep two sites clear of
each partition and are filled where the buffers leave sites free, so that no other cell is legalized
there. The M7 straps of the top miss the channel, so each supply net feeds the rows through an M3
strap over the endcaps, from the foot to the rails of the spine. Driven by the port across the lower
row, three south inputs broke the slew limit once routed (worst 337.5 ps, run ``top_route_10``).
Buffered, the port drives 18 to 24 ps into its buffer at global route, the crossing reaches the
repeater with at most 75 ps, and the net on into the spine at most 113 ps (run ``top_route_13``).

The other south pins, the outputs and the inputs that drive nothing (the low address bits and the
write data above bit 8), span 0.42 to 0.48 of the die width (386.2 to 441.4 um), over
``u_part5`` and 17 um clear of the channel. With the span at 0.44 to 0.52, the unbuffered inputs
whose pins lay within 12 um east of the channel climbed it on lower layers and eight broke the
slew limit at global route (run ``top_route_9``), while pins over a partition go straight up on
M7. The core ``reset_sync`` is placed near ``rst_n``, and the port gates of ``in_ready`` and
``out_*`` come from a ``reset_sync`` at their own edge, because a gate from the middle of the
spine crossed 488 um to ``in_ready`` and missed its port budget (run ``top_route_4``).

Port budgets
~~~~~~~~~~~~

Each partition input except ``blk_ready``, ``test_mode`` and ``scan_en`` is captured in a register
at the partition edge, and each output is driven from a register. ``blk_ready`` may feed logic
ahead of the output registers. Of the 1,000 ps period, less 30 ps of setup uncertainty, the top
side gets 600 ps for launch or capture in the top and the spine wiring on the registered inputs and
outputs, and 500 ps on ``blk_ready``, whose path inside ends on the enable of a clock gate that is
clocked ahead of its registers. Budgets count from the mean clock arrival at the registers,
and the minimum delay outside is 0 throughout.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 44 10 16 15 15

   * - Ports
     - Mode
     - Direction
     - Outside (ps)
     - Inside (ps)
   * - ``px_valid``, ``px_data``, ``px_tag``, ``cfg_valid``, ``cfg_addr``, ``cfg_data``,
       ``rst_n``
     - func
     - input
     - 600
     - 370
   * - ``blk_valid``, ``blk_data``, ``blk_last``, ``blk_tag``, ``stat_band_done``,
       ``stat_frame_done``, ``px_credit``
     - func
     - output
     - 600
     - 370
   * - ``blk_ready``
     - func
     - input
     - 500
     - 470
   * - ``scan_in``, ``scan_out``
     - func
     - both
     - 500
     - 470
   * - all data ports
     - shift
     - both
     - 3,000
     - 6,970

``test_mode`` and ``scan_en`` are held low in ``func`` and high in ``shift``. The top-level ports
have these external delays: 450 ps on ``in_*``, 400 ps on ``out_*``, 4.5 ns on ``apb_*`` and
500 ps on other ports in ``func``, and 3.0 ns on all ports in ``shift``.

Layers and power
~~~~~~~~~~~~~~~~

A partition routes signals on M2 to M6 and power on M1, M2, M5 and M6, with its supply pins on M6.
Each M5 strap meets every M2 rail of its net through a stack of vias, whose M3 and M4 landings
stand on the routing tracks of those layers (the on-grid option of the power grid generator). At
the strap's centre, 0.015 um off the M3 grid, the 0.09 um M3 landing covered four M3 tracks, where
on the grid it covers three, and the M4 landing left the next M4 track below spacing. The last
router violations of release run 4 lay against such landings. The generator encloses the cuts
from the M5 straps to the macros' M4 rails in the rail's whole 0.096 um height, four times the
minimum M4 width, which the deck rejects (rule M4.W.3). After the grid is built, each of these vias
is replaced by one whose M4 is only as tall as its row of cuts (0.024 um), as in the kit's own
VIA45, with the cuts and the M5 unchanged.
The top routes signals on M2 to M7 and puts its power mesh on M7, M8 and M9, fed from bump sites on
M9 no more than 45 um apart over the partitions. The static drop of 3% per rail is split as 0.8%
inside a partition and 2.2% in the top (finding R10), because the drops of the two levels add and
the macro row of a partition draws about 2.6 W/mm2. Each macro counts 3 mW at full load on top of
its simulated power, 42 mW per partition.

The rows of the top stop one row (0.27 um) short of the partitions, because the M1 and M2 rails
lie centred on the row edges and the partition obstructions reach their spine edges. Rails at the
outer edges of the spine would overlap them. The rows of the south inputs' buffers in the channel
between ``u_part5`` and ``u_part6`` keep two sites clear of each partition instead, and take their
supply through an M3 strap of each net from the rails of the spine (see Placement). The bump sites
alternate between VDD and VSS on a 21.6 um grid, so that the sites of one net are 43.2 um apart.
Each site is fed at three heights on every M9 strap of its net under its 16 um pad, and a point
beyond the end of a strap is left out.

.. list-table:: Supply path from a bump to a partition, for each net
   :header-rows: 1
   :widths: 25 15 15 45

   * - Layer
     - Width
     - Pitch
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
     - vertical straps, the widest that M7 allows, with a V6 array of 6 cuts on every partition pin
       that they cross (20 or 21 on each pin)
   * - M6
     - 0.288 um
     - 5.4 um
     - the partition's supply pins, 28 on each net, 222.75 um long

Static drop of the top
~~~~~~~~~~~~~~~~~~~~~~

The share of the top is the drop from the bumps to the M6 pins of the partitions, since the analysis
of the partition itself feeds its pins along their whole length. The computation below starts from
the sign-off run of ``part_route_7`` (``signoff_3``), in which a partition draws 106.97 mW under
the sustained workload, 152.8 mA at the 0.7 V of the typical corner at which the drop is analysed.
Its current enters the pins from the M5 straps, and 132.8 mA of it enters the 17 pins over the macro
stacks, which stand along the partition's far edge, the edge of the die in both rows. Those pins
draw 6.5 uA/um2 and the busiest of them 9.63 mA. The kit gives 0.38 ohm/sq on M6, 0.401 ohm/sq on M7
to M9 and 8.2 ohm for a V6 cut. In this computation, as in ``make top-ir`` on ``top_route_10``
below, the worst spot of the top is on a pin over the macro stacks next to the die's edge. In
release run 3 ``make top-ir`` put it at the port buffers of the south inputs instead. The drop
to the busiest pin is computed as follows.

.. list-table:: Drop from the bumps to the busiest partition pin
   :header-rows: 1
   :widths: 30 55 15

   * - Part of the path
     - Computation
     - Drop
   * - M6 pin between two M7 straps
     - i r L\ :sup:`2` / 8, with i = 9.63 mA / 222.75 um, r = 1.32 ohm/um, L = 10.8 um
     - 0.83 mV
   * - V6 array
     - 9.63 mA / 20.6 crossings through 1.37 ohm
     - 0.64 mV
   * - M7 strap between two M8 straps
     - two crossings of 0.47 mA in every 10.8 um, r = 0.74 ohm/um
     - 0.93 mV
   * - V7 arrays
     - 0.94 mA through about 0.06 ohm (about 145 cuts)
     - 0.05 mV
   * - M8 and M9 around a bump
     - I R\ :sub:`s` / 2 pi (ln(R / r\ :sub:`0`) - 1/2), with I = 6.5 uA/um2 x 933 um2 = 6.06 mA,
       R\ :sub:`s` = 2.34 ohm/sq (2.71 ohm/sq in x on M8, 2.02 ohm/sq in y on M9 and M7),
       R = 17.2 um (the disc of 933 um2) and r\ :sub:`0` = 3.4 um (the 13.6 um fed along a strap)
     - 2.53 mV
   * - beyond the last bump row
     - R\ :sub:`s` J w\ :sup:`2` / 2, with J = 6.5 uA/um2 and w = 19 um from that row to the core's edge
     - 2.74 mV
   * - total
     -
     - 7.7 mV (1.10%)

Away from the die's edges the same terms give 5.0 mV (0.71%) over the macro stacks and 3.2 mV
(0.46%) at the mean density of the partition. Since the two bump terms grow with the square of the
bump pitch, the top stays inside its 2.2% (15.4 mV) with the bumps of one net up to about 62 um
apart. The sum with the drop inside the partition (0.32% on VDD, 0.57% on VSS, ``signoff_3``) is at
most 1.7% of the 3%.

The drop analysis of the sign-off (``analyze_power_grid`` in OpenROAD) loads a hardened block as one
current source at the centre of the block, tied through 1 mOhm to the middle of each of its supply
pin shapes. The 152.8 mA of the partition thus enters at the middle of its 28 pins on each net, 5.46
mA a pin, and runs 5.2 to 5.6 um along the 0.288 um pin to the two nearest M7 straps (6.9 and 7.4
ohm in parallel). That gives 19.4 mV on M6 and 3.7 mV in a V6 array, and the mesh adds about 10 mV
under the 152.8 mA that those two straps take from one line down the middle of the partition, 32.6
mV in all. On the grid of the floorplan of ``top_route_10``, rebuilt and loaded with the partitions
alone, the analysis read 4.65% on VDD as built, 4.49% with a bump site added over each partition's
middle, 3.61% with the M7 straps doubled to one every 5.4 um on each net, and 3.42% with both. The
figure follows from the single feed point, not from the grid.

.. list-table:: Static drop of the top (``top_route_10``)
   :header-rows: 1
   :widths: 60 20 20

   * - Partition current
     - VDD
     - VSS
   * - fed at the middle of its pins (sign-off)
     - 4.66%, 32.6 mV
     - 3.86%, 27.0 mV
   * - spread evenly along its pins
     - 1.04%, 7.3 mV
     - 0.65%, 4.5 mV
   * - where its own analysis feeds its pins from M5
     - 1.15%, 8.0 mV
     - 0.77%, 5.4 mV
   * - computed above
     - 1.10%, 7.7 mV
     - 1.10%, 7.7 mV

The second and third rows come from ``analyze_power_grid`` on the routed top of ``top_route_10``
with the resistances, instance power and bump sites of the sign-off. Each partition pin is made a
plain M6 stripe with small loads on it, the partition itself is left unconnected, and the loads draw
either the partition current spread evenly at a 2.7 um step (a single run outside the flow) or the
current of each of the 1,176 M5 to M6 via arrays in the sign-off analysis of the partition. The
second way is ``make top-ir`` (``scripts/top_ir.tcl``), which stands in for the ``ir`` check of the
sign-off. It analyses both nets on the final database of the top and fails when either drop exceeds
2.2% or when an input is missing or cannot be read, and ``make top-ir-bad`` sees it fail with the
partition currents four times over (4.59% on VDD, 3.07% on VSS, on ``top_route_10``). With the
currents of the partition analysis the worst spot on ``top_route_10`` is next to the die's edge over
the macro stacks (VDD at 892.8, 318.4 um in ``u_part3``, VSS at 528.2, 323.4 um in ``u_part2``), and
the cells of the top itself drop at most 4.5 mV. In release run 3, ``make top-ir`` read 1.88% on
both nets, with its worst spot at the port buffers of the south inputs (459.5, 2.4 um), over no
partition.

Routing
~~~~~~~

Global route holds back 15% of each partition layer, and at the top 65% of M2, 50% of M3 and 15%
above, where the few cells of the top leave room. With the derating of the top, the global route of
the partition had not cleared its overflow after 19 extra passes, and with 25% on every layer the
capture windows kept about 170 overflows.

The global route of the partition also holds back 50% of M2, 35% of M3 and 40% of M4 in the read
band,
22 um high under the macro row and as wide as the row of stacks. The read data of the six reference
stacks runs along this band from their channels to the read multiplexers under the middle of the
row. In the routed ``part_route_7`` M4 carried 75 to 85% of its tracks there and M2 45 to 53%,
while the global route reported no overflow, and the last router violations of ``part_route_5`` to
``part_route_8`` lay on M2 and M3 among those multiplexers. The band applies to the first global
route and to the incremental one of the second repair. In ``part_route_9`` the band held 1,440
violations after the second pass of the detailed route, against 4,853 in ``part_route_7``, and the
route converged to none in 17 passes. The band stops 1 um short of the macros, because when it
reached their lower edge the global router counted 14.2 million tracks of M3 where there are
1.13 million.

The repairs of both levels work to a fanout limit of 24 and a slew target of 280 ps, inside the
sign-off limit of 320 ps, unless stated otherwise below, and their margins come on top. Without a
fanout limit a placement buffer (``BUFx10``) drove 84 sinks in the partition of ``part_route_7`` and
144 in the top of ``top_route_10``, and the sign-off read up to 323.7 ps and 367.1 ps on their nets.
The placement, clock tree and global-route repairs of the top work to 250 ps (see the end of this
section).

Timing is repaired twice on the global route, because the hold buffers of the first round and their
legalization open new misses. The global-route repair of the partition keeps 20 ps of setup margin,
30% of slew margin and 20% of capacitance margin, because on the first routed partition the long
nets of fanout buffers gained up to 90 ps of wire delay once extracted, and with 20% of slew margin
13 pins still broke the limit. The repairs of the partition buffer wires longer than 120 um. A limit
of 60 um put the buffers of the long read-data nets beside the macro pins, filled the stack
channels' rows to 91%, and detailed route did not converge there.

Detailed route writes its violations after each pass. With the read band held open the route of
the partition converged to no violation in 17 passes, in 1 h 15 min at a peak of 27.3 GB (run
``part_route_9``), where ``part_route_7`` stopped after its eight passes with 74 violations. A
clean rebuild of the same flow (``release_1``) differed from ``part_route_9`` by one mirrored cell
after the clock tree, and its route held one end-of-line pair on M2 from about pass 40 on, at
8 minutes a pass on one thread. The route of the partition therefore stops after 40 passes, and
stage ``5_3_eco`` removes the wires of the nets of any violation left, gives them new guides by an
incremental global route and routes them again in a session of its own, in at most 20 passes. In
``part_route_6`` a reroute without new guides took 39 violations to 651. A pin without an access
point stops that reroute (DRT-1231), and make then runs the stage again with the pin's net
unrouted too, as for the clock ECO. The route of the top stops after eight passes, because in
``top_route_6`` it reached one violation in pass 6 and kept it through pass 18, and its hold ECO
routes the nets of what is left. ``ROUTE_END_ITER`` sets another bound at either level.

The routed partition is then extracted in a separate session, because extraction drops the patches
of the router from the database it works on. Each clock pin over 80 ps of slew at the slow corner
moves to the nearest leaf buffer of its tree, if that leaf is less than half as far away as its
present one, and the changed nets are routed again on the routed database (stage ``5_4_clock``). In
``part_route_9`` one leaf drove 13 registers beside it and three across the first macro stack, 21 um
away, which read 92.3 ps at the typical corner, and a swap of the leaf to SLVT did not reach them.
A pin over 66 ps at the slow corner that no nearer leaf can take gets a copy of its leaf, driven
from the leaf's input net and legalized alone among the far pins, and the pins of that leaf nearer
to them than to the leaf move to the copy. In release run 5 three bits of ``count_sample`` 50 um
from their leaf read 79.6 ps at the slow corner, no leaf of their gated clock stood nearer than
37 um, and after the leaf's swap to SLVT they read 61.8 ps at the typical corner. Other pins up to
80 ps are left to the leaf swaps of the route repair. Moved at 66 ps, three bits of a
counter in ``halfpel_interp`` missed hold by 5.5 ps against the bits left on their old leaf. The
detailed router can stop on a pin without an access point (DRT-1231) on a net that the change did
not touch. The stage then writes the pin to ``5_4_access_pins.txt``, and make runs it again with
that pin's net unrouted as well, at most three times. A second ``detailed_route`` in the same
session started from 39,785 violations, so the stage is run anew. In ``part_route_10`` the stage
moved three pins and its route converged to no violation in 24 min at a peak of 31.9 GB.

The same stage also moves the cells at any violation that stage ``5_3_eco`` left. Each cell with a
pin of a violating net within 0.5 um of the violation moves away from it by its own width or by
1 um, whichever is more, and is legalized alone beside a placement blockage 0.5 um round the
violation, without which the legalizer put both cells of release run 6 back on their sites. All
the nets of a moved cell are routed again with the clock changes. In release run 6 the main route kept one M2 short and stage ``5_3_eco`` an end-of-line
pair at (24.07, 94.65) um, under the via column of a VDD strap, between two cells of a column of
``OA211x2`` cells whose B pins all lie on one net.

The database is extracted again, and setup is repaired on those parasitics by threshold swaps alone,
to a margin of 10 ps. The driver of each pin over 300 ps of slew is swapped to the next faster
threshold. The leaf buffer of each clock pin over 66 ps at the slow corner is swapped once to the
next faster threshold, ahead of the hold repair, because the swap moves the clock arrival of its
sinks. A limit of 66 ps at the slow corner stands for about 54 ps at the typical corner, where the
sign-off limit is 60 ps. For each endpoint below 5 ps of hold at the fast corner, the first cell
back from the endpoint with 20 ps of setup to spare is swapped to the next slower threshold, unless
it was swapped for slew. The margins of 10 ps and 5 ps cover the extraction of the flow, which read
setup 0.2 ps and hold 1.7 ps better than that of the sign-off. In ``part_route_9`` 11 clock pins
were over 66 ps and four leaf buffers went to SLVT, and the final stage read setup +10.6 ps and hold
+4.4 ps.

The three threshold flavours of a cell share one layout, so no wire changes, and the repair fails
if any cell changes its outline or any net its pins. The swaps are written to a list and applied to
the routed database in a separate session (``5_5_swaps.txt`` and stage ``5_5_repair``), which
reads no libraries, since in the repair session the callbacks of the router took the wires of the
nets of the swapped cells. That
session fails if any net is left without wires. A repair that also sized and buffered stopped in
its reroute with DRT-1231, a pin beside a moved cell left without an access point.

Threshold swaps alone can leave hold short. On the clean rebuild of commit 759a7b3 (``release_3``)
they left 22 endpoints under 5 ps, at worst -9.7 ps on ``u_halfpel_interp.held_col[0]``, and the
sign-off read the same -9.7 ps. The swapped database is therefore extracted once more, and each
endpoint under 8 ps of hold gets ``BUFx2`` cells in front of its pin, as many as it needs at about
12 ps each at the fast corner, cut short where setup would fall below 20 ps at twice that delay
(stage ``5_6_hold``). The new buffers alone are legalized, the nets that lost their endpoint pin
are routed again whole in a session of their own, and a pin without an access point is handled as
in stage ``5_4_clock``. The detailed routes of stages ``5_3_eco``, ``5_4_clock`` and ``5_6_hold``
stop after 20 passes, so that a violation that does not clear reaches the sign-off as a miss, where
in release run 4 one violation held stage ``5_3_eco`` for 43 passes until the run was stopped.

The routed database of the top first gets hold buffers (stage ``5_3_hold``), because the skew
between the two halves of the trunk changed sign between runs and between the estimate of the
global route and the extracted route. The one scan link between the halves read +4.9 ps on the
extracted route of ``top_route_13`` and -9.3 ps on that of ``top_route_14``. The route is extracted
in a separate session, and each endpoint below 10 ps of hold at the slow or fast corner gets
``BUFx2`` cells in front of its pin, as many as its worst corner needs at about 12 ps each at the
fast corner. The 10 ps leave room for the threshold swaps that follow, which speed up setup paths.
Paths out of the partitions get 20 ps instead, because flat timing read them 9.7 ps worse than the
fast view of the partition did (``u_stripe_dist.credit_return[18]``, run ``flat_timing_2``). A
buffer costs about twice that at the slow corner, so the chain is cut short where setup would fall
below 20 ps.

The new buffers alone are legalized, and the nets that lost their endpoint pin are routed again
whole. The nets of the last violations of the main route are routed again as well, because in
``top_route_15`` one M3 spacing beside a supply via stack, on a scan-enable net, stayed from pass 6
of the main route to the sign-off. The detailed router routes the changes in at most eight passes,
and a pin without an access point is handled as in stage ``5_4_clock`` of the partition.

The database of the top is then extracted again and repaired by threshold swaps like that of the
partition (``5_4_swaps.txt`` and stage ``5_4_repair``), timed on the final views of the partition,
to a setup margin of 20 ps and a hold target of 5 ps, with no clock-pin swap. The setup margin
covers the output port budgets, which the sign-off read 12 to 19 ps tighter than the flow in
``top_route_14``. The first two runs below repaired setup to a margin of 5 ps and hold to 0 ps.

.. list-table:: Routed stages of the top
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``top_route_13``
     - ``top_route_14``
     - ``top_route_16``
   * - hold on the extracted route, fast corner
     - +0.3 ps
     - -9.3 ps
     - -27.7 ps (scan inputs of ``u_part3``)
   * - endpoints below target, hold buffers added
     - 12, 12
     - 15, 17
     - 28, 46
   * - setup before and after the threshold swaps
     - -20.0 ps, +5.5 ps
     - -4.5 ps, +7.6 ps
     - +4.7 ps, +21.7 ps
   * - hold after the threshold swaps, fast corner
     - +10.1 ps
     - +9.8 ps
     - +10.2 ps
   * - sign-off's slack check, setup
     - -6.3 ps (``scan_out[16]``)
     - -9.0 ps (``scan_out[33]``)
     - +24.0 ps
   * - sign-off's slack check, hold
     - +10.1 ps
     - +9.8 ps
     - +10.2 ps
   * - router violations left
     - 0
     - 1 (M3 spacing)
     - 0

The abstract of the partition covers the whole die on each layer that it occupies (M1 to M6), so
the abstract written ahead of detailed routing equals the routed one and the top can be laid out
on it. Bloated to the shapes alone, the obstructions grew into the margins of the partition once
it was routed.

The nets of the top are repaired on placement parasitics ahead of its global route. On global-route
parasitics each repair step legalized the whole top and rerouted it incrementally, and the stage
had not ended after two hours.

The repairs of the top work to margins taken from ``top_route_2`` and its sign-off. Hold between
top-level registers is repaired to 30 ps, since the worst hold at the fast corner fell by 15.8 ps
from the global route to sign-off and flat timing read 12.5 ps less again. Paths from the input
ports and into scan inputs are repaired to 10 ps. An input port path has 400 to 450 ps outside the
top, so each picosecond of hold delay at the fast corner costs it about two of setup at the slow
corner, and with 30 ps nearly every scan link would take a hold buffer, while the scan links met
sign-off with 10 ps. Slew is repaired to 40% under the target and capacitance to 20% under its
limit, since on the final database of ``top_route_2`` the long spine nets carried 1.25 to 1.6 times
the slew of the placement estimate once extracted. Wires are buffered at 100 um at most, apart from
the held nets of the south outputs.

The placement, clock tree and global-route repairs of the top work to a slew target of 250 ps with
the fanout limit of 24. With the 320 ps of the library alone and no fanout limit, the placement
repair of ``top_route_10`` left one ``BUFx10`` on the C pins of 144 ``OA211x2`` over 29 by 12 um.
With these limits no pin was over 250 ps after the global-route repair of ``top_route_13``. The
route repair keeps the common target of 280 ps.

References
----------

Hwang, Choi and Choe, "Frame Rate Up-Conversion Technique Using Hardware-Efficient Motion Estimator
Architecture for Motion Blur Reduction of TFT-LCD", cited here as the frame rate up-conversion
paper. Section 3.2 gives the reuse of window pixels, section 3.4.1 the pre-computed absolute
difference, and section 3.6 the minimum SAD unit.
