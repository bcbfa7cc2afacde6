# Macaw-MFSR

Macaw-MFSR is the multi-frame super-resolution upscaler of an 8K TV processor. It upscales
3840x2160 8-bit luma at 60 frames/s to 7680x4320 by matching every 4x4 block of the current
frame against the two previous frames, refining the match to half a pixel and fusing the aligned
blocks with a bilinear base into one 8x8 output block. It is built on the ASAP7 PDK at 1.0 GHz in
two levels: the partition `mfsr_part`, which owns one 480-column stripe and is placed eight
times, and the top `mfsr_top` with the stripe distributor, the output block collector, the APB
register file and frame sequencing. Each partition keeps its window buffers in fourteen
256x64 SRAMs, since the 256x128 macro of the original plan was withdrawn.

![mfsr_part after detailed route](doc/images/mfsr_part.png)

The partition after detailed route (run `part_route_2`, commit dbf28de), with its signal wires
and without the power grid and fill: seven two-high SRAM stacks along the far edge, their
capture registers in the channels, every pin on the spine edge at the bottom.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| cycles per block, sustained workload | at most 180 | 156.5 | bench `test=workload` in the whole sign-off run (`runs/signoff_1.rst`) |
| window read address to running minimum | at most 7 cycles | 7 at `CANDIDATES` 4, 5, 6 | `make latency`, commit acd4ae3 |
| partition utilization (cells, taps, macros over core) | 56% | 55.98% from the scan netlist | `make utilization`, commit acd4ae3 |
| partition outline | about 3:2 | die 227.07 x 151.20 um (34,333.0 um2), core 222.75 x 146.88 um (32,717.5 um2), frozen | run `part_place_4`, held in `part_route_2` |
| top outline | two rows of four around the spine | die 919.566 x 333.720 um (306,877.6 um2), core 915.246 x 329.400 um (301,482.0 um2), spine 27.0 um | `top_route_2` |
| channels between partitions | at most 10 um | 2.322 um | `make channel-widths` on the top's final database (`top_route_2`) |
| partition setup and hold, slow and fast corners | no negative slack | setup -72.1 ps (122 of 18,508 endpoints, TNS -3.18 ns), hold met | `signoff run`, `part_route_2` |
| SLVT share | at most 25% of cells | 3.84% partition, 6.24% top, 3.91% for the block | `make slvt-share` on both final netlists |
| partition cells | about 26,000 planned | 64,914 at `CANDIDATES` = 4 | `part_sizing_1`, commit 9d5e609 |
| top cells of its own | about 12,000 planned | 14,467 synthesized, 16,063 placed with scan | `top_route_2` |
| top setup and hold, slow and fast corners | no negative slack | setup met; hold -4.3 ps at the fast corner in `func` (4 endpoints) and -114.1 ps from `scan_in[32]` in `shift` | `signoff run`, `top_route_2` |
| flat timing across both levels | no negative slack | setup -72.1 ps (partition paths), hold -16.8 ps (`func`, fast) and -153.3 ps (`shift`, slow); hold into the partitions at least +97.7 ps | `make flat-timing` on both final netlists |
| power, sustained workload | | partition 106.8 mW (each copy); the top's figure was not reported when this was landed | `signoff run` |
| sign-off verdict | SIGNOFF PASS | partition open (rtl, routing, drc, lvs, slack, clocks, electrical; gate-level runs pass with the bench's fix); top open (slack, electrical, macros, routing, lvs, gatesim, ir so far; mutants pass; its whole run was still in its DRC windows when this was landed) | `runs/signoff_1.rst` |
| coverage, lines and branches | at least 90% at both levels | 100% and 100% at both levels | whole sign-off runs (`runs/signoff_1.rst`) |
| mutants caught, top | 26 of 30 and 14 of 20 in control logic | 28 of 30, 19 of 20 | `runs/mutants_2.rst` |
| mutants caught, partition | 26 of 30 and 14 of 20 in control logic | 27 of 30, 20 of 20 (24 of 30 by the top's bench alone) | `runs/mutants_1.rst` |
| scan chains, shift simulation | every chain unloads what was loaded | partition 8 of 8, top 37 of 37 chains (73,304 flops) | `make scan-shift-part scan-shift-top` on the final netlists |
| no unknown control output after reset | four-state simulation | pass | `make four-state` |
| static IR drop | 0.8% partition, 2.2% top | partition 0.78% VDD, 0.75% VSS; top 0.91% VSS, VDD not analysed (a bump point off the VDD mesh) | `signoff run`, `part_route_2`, `top_route_2` |

`CANDIDATES` is 4, the setting nearest the planned 26,000 cells. The partition is about 2.5
times the plan's estimate. The specification (section Size) gives the count per module and its
causes. Nothing is padded and no function is cut.

## Status

The RTL is frozen at commit 9d5e609 (specification, section RTL freeze), and the partition
outline is held in the flow's settings.

Both levels now reach GDS, and `signoff run` was run whole on both (`runs/part_route_2.rst`,
`runs/top_route_2.rst`, figures in `runs/signoff.csv`). Neither is signed off: every miss stands
in `signoff/pending` with its figure. The partition's detailed route was bounded to four passes
and left 659 violations. A route ECO on the routed database took them to 7 in nine passes, but
those 7 are M4 spacing between each stack's upper macro pin and the lower macro's edge, which
only a gap between the two macros can clear, so that run was stopped and the final database
comes from the four-pass route. The top's route left 18 violations.

Known misses and weak points:

* Partition setup -72.1 ps on extracted parasitics (122 endpoints, mostly in `win_writer`),
  against -16.4 ps on the global route's estimate, and 345 pins over the 320 ps slew limit at
  the slow corner. Both need a repair on the routed database.
* Partition clocks: 22 of 321 port registers more than 50 ps from the mean (83 ps worst), and
  13 clock pins over the 60 ps slew limit at the typical corner.
* Partition layout: 659 router violations and 62 shorts in LVS, from the bounded route.
* Top: hold misses on four spine registers in `func` (-4.3 ps) and on the first flops of the
  top's `clk` chains in `shift` (-114.1 ps), slews up to 489 ps on long spine nets after
  extraction, 18 router violations, and 20 shorts of the spine's M2 rails with the partitions'
  obstructions at their spine edges.
* The top was laid out on the partition's interim abstract, which leaves the partition's
  margins free, while the routed partition uses them. The top must be routed again on the final
  abstract (or the partition kept inside its core), and LVS shows 3 shorts there.
* Flat timing (`make flat-timing`): setup -72.1 ps (the partition's own paths), hold -16.8 ps
  at the fast corner in `func` and up to -153.3 ps on three scan inputs of the top's chains in
  `shift`. Hold into the partitions has at least +97.7 ps.
* Gate-level runs of the bench stopped at the first clock edge at both levels, because the
  bench held `rst_n` low from time 0 and the gate models of `reset_sync` act on the reset's
  falling edge. The bench now gives the resets an edge. The partition's 14 gate-level runs
  then pass (`signoff run ... --only gatesim`). The top's still stop at the first edge, because
  the partitions take the core reset through the top's register stages, which start at random
  values, so their assertions see unreset state; the bench must hold assertions off until the
  reset has reached the partitions.
* The partition's netlist is proved equal to its synthesized netlist, but 1,369 of its 8,401
  registers are not proved against the RTL, where 616 registers (such as
  `u_search_ctrl.pair_key`, constant at `CANDIDATES` = 4) have no partner.
* The top bench's seven runs take 52 s against the 40 s guideline.
* Three of the top's mutants and three of the partition's survive, with their reasons in
  `runs/mutants_2.rst` and `runs/mutants_1.rst`.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on both levels (lock, design, bench, mutants and coverage), the model
self-check, the partition unit runs, the partition flow through global placement with its
checks, and `signoff run --early` at both levels. On a clean clone of commit 713a777, with an
empty HOME, it passed in 33 min 43 s on a machine that was also routing both levels, against an
aim of 20 minutes. The top's mutant leg took 2,014 s and the partition's bench, mutants and
coverage about as long.

The physical flow is driven by make, one database per stage:

| target | result |
|---|---|
| `make place` | partition synthesis, floorplan with scan swap, placement with scan stitch (`build/mfsr_part/3_place.odb`) |
| `make cts`, `make global-route`, `make route`, `make final`, `make gds` | partition clock tree, routing, fill, extraction and GDS |
| `make views` | the partition's abstract LEF and one Liberty view a corner, each in a session of its own |
| `make top-floorplan` to `make top-final` | the top from synthesis to GDS, merging the partition's GDS |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both levels and the project's own checks |

The project's own checks, each with a `-bad` twin that must fail on a broken input:
`scan-shift-part`, `scan-shift-top`, `scan-in-paths`, `four-state`, `slvt-share`,
`utilization`, `channel-widths`, `latency` and `flat-timing`.

The directed runs of the test plan (specification, section Verification) are started with
`make directed`, or one at a time with `make directed-NAME`, and their window read check is shown
to fail with `make directed-bad`. `make ci` runs them too.

The project needs these tools: `signoff` (the sign-off command, version 1.6d), Yosys with
`read_slang`, OpenROAD with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, KLayout with
its Python module, Verilator 5, Icarus Verilog, and Python 3 with NumPy. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Layout of the repository

| path | content |
|---|---|
| `doc/` | specification, interface, memory map, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/unit/`, `tests/scan/`, `tests/reset/` | top-level bench, partition unit benches, scan shift and four-state benches |
| `model/`, `tests/cases/` | reference model, case generator and its cases |
| `constraints/` | SDC per level and mode |
| `flow/`, `scripts/`, `Makefile`, `mk/` | synthesis, physical flow and the project's own checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits and design descriptions |
| `runs/` | run table and records |
