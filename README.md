# Macaw-MFSR

Macaw-MFSR is the multi-frame super-resolution upscaler of an 8K TV processor. It upscales
3840x2160 8-bit luma at 60 frames/s to 7680x4320 by matching every 4x4 block of the current
frame against the two previous frames, refining the match to half a pixel and fusing the aligned
blocks with a bilinear base into one 8x8 output block. It is built on the ASAP7 PDK at 1.0 GHz in
two levels: the partition `mfsr_part`, which owns one 480-column stripe and is placed eight
times, and the top `mfsr_top` with the stripe distributor, the output block collector, the APB
register file and frame sequencing. Each partition keeps its window buffers in fourteen
256x64 SRAMs, since the 256x128 macro of the original plan was withdrawn.

![mfsr_top after detailed route](doc/images/mfsr_top.png)

The block as routed (run 7, `runs/release_7.rst`, top flow of commit bfa05da): the eight
partitions as their abstracts, the spine between the rows with the stream ports on the west and
east edges, and, crossing the lower row from the south edge, the APB and test inputs up the middle channel and the
scan outputs of the two middle columns. The partition's own picture is in the integration notes.

## Status

The design is not signed off, and release 1.0 has not been marked.

In run 7 (`runs/release_7.rst`), on the present RTL, `mfsr_part` gives SIGNOFF PASS and `mfsr_top`
SIGNOFF OPEN: 28 checks passed, `levels` among them, and `ir` is open under a `tool:` row of
`signoff/pending` (see Known misses). Flat timing, `make top-ir`, the scan, four-state and the
other project checks passed on the same layout. The partition was built and signed off in run 6
(`runs/release_6.rst`, stages from commits 6cb3c03 and c36c888, whose partition inputs equal
those of the present tree); in the same clone the top's stages up to `3_place` ran at commit
10c38ca, those from `4_cts` on at bfa05da, and its sign-off at cebb588. These runs are not a release, because they were not made
from one checkout.

## Targets and results

Partition figures come from the sign-off of run 6 (`runs/release_6.rst`, SIGNOFF PASS). Top
and flat figures come from run 7 (`runs/release_7.rst`), on the present RTL and run 6's
partition, unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF OPEN, 28 passed with `levels`, `ir` open under its `tool:` row | partition run 6; top run 7 |
| cycles per block, sustained workload | at most 180 | 156.9 | partition run 6; top run 7 |
| window read address to running minimum | at most 7 cycles | 7 at `CANDIDATES` 4, 5, 6 | `make latency`, run 7 |
| partition utilization (cells, taps, macros over core) | 56% | 56.05% from the scan netlist, 61.12% as routed | `make utilization`, run 7; run 6 |
| partition outline | about 3:2 | die 227.07 x 151.20 um (34,333.0 um2), core 222.75 x 146.88 um (32,717.5 um2), frozen | run 6 |
| top outline | two rows of four around the spine | die 919.566 x 333.720 um (306,877.6 um2), core 915.246 x 329.400 um, spine 27.0 um | `make channel-widths`, run 7 |
| channels between partitions | at most 10 um | 2.322 um | `make channel-widths`, run 7 |
| partition setup and hold, slow and fast corners | no negative slack | setup +10.1 ps (slow), hold +6.8 ps (fast), both modes | run 6 |
| top setup and hold, slow and fast corners | no negative slack | setup +30.1 ps (slow), hold +10.1 ps (fast), both modes | run 7 |
| flat timing across both levels | no negative slack | pass in both modes at both corners: setup +10.5 ps (func, slow), hold +7.6 ps (func, fast); no warning | `make flat-timing`, run 7 |
| clock-pin slew at the typical corner | at most 60 ps | partition 53.5 ps, top 41.0 ps | partition run 6; top run 7 |
| port registers around their mean clock arrival | within 50 ps | partition 13.4 ps, top 23.9 ps | partition run 6; top run 7 |
| SLVT share | at most 25% of cells | 3.44% partition, 4.70% top, 3.49% for the block | `make slvt-share`, run 7 |
| partition cells | 64,874 planned at `CANDIDATES` = 4 | 65,500 synthesized, 75,888 placed with taps and fill | run 6 |
| top cells of its own | about 12,000 planned | 15,280 synthesized, 21,606 placed | run 7 |
| power, sustained workload | | 108.81 mW a partition, 879.30 mW for the block | partition run 6; top run 7 |
| static IR drop | 0.8% partition, 2.2% top | partition 0.34% VDD, 0.35% VSS (run 6); top 4.74% VDD and 3.93% VSS with each partition's current fed at the middle of its pins (open, `tool:` row), 1.84% VDD and 1.85% VSS with the partition's own pin currents (worst at the port buffers of the south inputs) | partition run 6; top run 7 and `make top-ir` |
| routing, drc, lvs | clean | no router violation, no drc marker beyond the stock rules, no short or open at either level; the top's drc ran on 626 of its 3,128 windows | partition run 6; top run 7 |
| coverage, lines and branches | at least 90% at both levels | 100% and 100% at both levels | partition run 6; top run 7 |
| mutants caught | 26 of 30 and 14 of 20 in control logic | top 96.7% and 95% by its own bench (100% with the extra bench); partition 90% and 100% | top run 7; partition run 6 |
| scan chains, shift simulation | every chain unloads what was loaded | partition 8 of 8 (8,666 flops); top 37 of 37 (72,853 flops) | `make scan-shift-part scan-shift-top`, run 7 |
| scan inputs reach only SI pins under `scan_en` | proved from both netlists | pass | `make scan-in-paths`, run 7 |
| no unknown control output after reset | four-state simulation | pass, 66 signals | `make four-state`, run 7 |

`CANDIDATES` is 4. The specification (section Size) gives the planned size, the count per
module and its causes. Nothing is padded and no function is cut.

## Known misses

* The top's static drop. The sign-off's analysis feeds each partition's whole current in at one
  node tied to the middle of each of its M6 supply pins, and reads 4.74% on VDD and 3.93% on VSS
  against 2.2%. The `ir` check stays under a `tool:` row of `signoff/pending`, and `make top-ir`
  stands in for it: the same analysis with each partition's current fed where the partition's
  own analysis feeds its pins reads 1.84% on VDD and 1.85% on VSS in run 7, against 1.10%
  computed in the specification (section Static drop of the top) for the partitions' share.
  signoff 1.6d, run on the `ir` check alone, read the same 4.74% and 3.93%.
* The top's clock-pin slew, now passed: in run 6 the tree builder left one register 81 um from
  its buffer in a tap of 34 registers, and its clock pin read 68.1 ps at the typical corner
  against 60 ps. The tree stage now moves each register over 40 um from its buffer to a copy of
  that buffer (specification, section Top clock tree), and run 7 read 41.0 ps.
* The partition's clock-pin slew, now passed: in release run 5 three bits of `count_sample` read
  61.8 ps at the typical corner against 60 ps, on a leaf buffer 50 um away. In run 6 stage
  `5_4_clock` copied `clkbuf_leaf_9` for seven pins of `row_index` and moved six other pins to
  nearer leaves, and the sign-off read 53.5 ps.
* The top's detailed route: in release run 5 one M3 spacing violation stayed beside the M3 landing
  of a VSS stack from M2 to M7 at (15.7, 156.1) um, through the eight passes of the hold ECO. The
  top's stacks are not on the routing grid. In run 6 the top's main route converged in pass 6. In
  run 7 it left one M3 spacing between a signal and VSS at (771.62, 166.34) um at its bound of
  eight passes, and the hold ECO's route, which routes such nets again, reached 0 in its eighth
  and last allowed pass.
* The partition's macro-grid vias: in release run 5 the top's drc read 12,418 markers of rule
  M4.W.3 on the 0.096 um M4 layer of the vias from the M5 straps to the macros' M4 rails. The
  floorplan now cuts that layer to the 0.024 um of the cut row, and the top's drc in run 7 read
  no marker beyond the stock rules on the 626 windows that it ran.
* The partition's route hot spot beside the via columns of the M5 strap pair at x = 24.1 to
  24.4 um, y = 91 to 97 um, among a column of `OA211x2` cells on one 24-load net. Release runs 1,
  3, 4 and 6 kept violations there after the main route, release run 5 none. In run 6 the clock
  ECO's move of the cells beside the last violation shifted it 1 to 2 um east, and the route of
  the hold stage cleared it. No placement rule keeps such a column off the strap yet.
* The top's trunk is symmetric in its cells, but in `top_route_16` the router put its west branches
  on M6 and its east ones on M4, so the east half was clocked about 40 ps later and the port skew
  read 42.5 ps against 50 ps. Release run 3 read 23.0 ps.
* Thin margins: the partition's setup at the slow corner is +10.1 ps and its hold at the fast
  corner +6.8 ps in run 6. Flat timing has read 4 to 6 ps worse than the partition alone in
  earlier runs; in run 7 it read hold +7.6 ps (func, fast) and setup +10.5 ps (func, slow).
* The threshold swap repair of the partition read setup -844.4 ps after its swaps in
  `part_route_10` and -861.1 ps in release run 5, where the next stage and the sign-off read
  +10.5 ps on the same cells. Run 6 read +10.3 ps there. The cause is not known.
* The top-level bench alone leaves two mutants of the top that no test at the ports can catch: a
  lane's clock-gate enable held at 1, which costs power alone, and the inverted `stream_row` match
  of `halfpel_interp`. An induction proof in the unit runs shows that the stream row is 0 outside
  streaming, the only place where that mutant differs. The top's extra bench binds a clock gate
  check into every gate cell and catches the first, which does not count at a release
  (`runs/mutants_5.rst`).
* Four APB read-data outputs reach their ports with up to 375.8 ps of slew in `top_route_15`; in
  run 7 the flow's route repair listed `apb_prdata[0]` at 331.2 ps against its own 280 ps. The
  sign-off does not judge a port's slew.
* At a release the partition's mutant bar binds on the design's own bench alone. Two more runs of
  the top-level bench in the partition's list (`test=order`, `test=test_mode`) raise it from 25 to
  27 of 30 (90.0%, `runs/mutants_4.rst`), and the partition's sign-off in release run 3 read the
  same. Mutants 4, 13 and 30 survive, and 105 (control) is caught only by the partition's extra
  bench.
* `runs/signoff.csv` holds the partition's figures of run 6 and the top's of run 7.

The RTL was frozen at commit 9d5e609 (specification, section RTL freeze). Eight changes came after
it, each from a failing directed test, a review case or a report, and the specification lists
them.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on both levels (lock, design, bench, mutants and coverage), the model
self-check, the partition unit runs, the partition flow through global placement with its
checks, and `signoff run --early` at both levels. `.ci/run` passed from a clean clone of commit
10c38ca in 17 min 0 s, beside a partition route at 8 threads.

The physical flow is driven by make, one database per stage:

| target | result |
|---|---|
| `make place` | partition synthesis, floorplan with scan swap, placement with scan stitch (`build/mfsr_part/3_place.odb`) |
| `make cts`, `make global-route`, `make route`, `make final`, `make gds` | partition clock tree, routing, fill, extraction and GDS |
| `make views` | the partition's abstract LEF and one Liberty view a corner, each in a session of its own |
| `make top-floorplan` to `make top-final` | the top from synthesis to GDS, merging the partition's GDS |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both levels and the project's own checks |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty a corner (the top's own written by `flow/mfsr_top/abstract.tcl`), synthesized and final netlists, SPEF, and each mode's SDC as committed and resolved a corner, listed in `MANIFEST.txt`; `HANDOFF_RUN=NAME` names the run |

The project's own checks, each with a `-bad` twin that must fail on a broken input:
`scan-shift-part`, `scan-shift-top`, `scan-in-paths`, `four-state`, `slvt-share`,
`utilization`, `channel-widths`, `latency`, `flat-timing`, `top-ir` and `handoff`.

The directed runs of the test plan (specification, section Verification) are started with
`make directed`, or one at a time with `make directed-NAME`. `make directed-bad` shows their window
read, lane clock and clock gate checks and the STATUS tests to fail on broken copies of the RTL.
`make ci` runs the directed runs, but not `make directed-bad`.

The project needs these tools: `signoff` (the sign-off command, version 1.6d), Yosys with
`read_slang`, OpenROAD with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, KLayout with
its Python module, Verilator 5, Icarus Verilog, and Python 3 with NumPy. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Layout of the repository

| path | content |
|---|---|
| `doc/` | specification, interface, memory map, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/unit/`, `tests/scan/`, `tests/reset/` | top-level bench, partition unit benches, scan shift and four-state benches |
| `model/`, `tests/cases/` | reference model, case generator and its cases |
| `constraints/` | SDC per level and mode |
| `flow/`, `scripts/`, `Makefile`, `mk/` | synthesis, physical flow and the project's own checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits and design descriptions |
| `runs/` | run table and records |
