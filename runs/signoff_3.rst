Whole sign-off runs of part_route_7 and top_route_10
====================================================

``signoff run signoff/mfsr_part.toml -j 8 --record`` ran on the final database, GDS and views of
``part_route_7``, and then ``signoff run signoff/mfsr_top.toml -j 7 --record`` on those of
``top_route_10``, which merges the partition's GDS: the partition's flow of commit cbeb831 and
the top's of commit 9ea4c24, with the RTL of the freeze and the changes that the specification
lists after it. Their figures are in ``runs/signoff.csv``.

Partition
---------

``SIGNOFF FAIL mfsr_part`` in 36 minutes: 21 checks passed; routing, ir, drc, lvs and clocks
failed; rtl and electrical stayed open under their rows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - lock, size, design, structure, placement, crossings, equiv, macros, grid, power,
       corners, parasitics, sdc, constrained, exceptions, goals
     - pass
   * - bench, coverage, gatesim, mutants
     - pass: 156.9 cycles per block, 100% lines and branches, 14 gate-level runs, mutants
       90.0% (control 100%)
   * - slack
     - pass in both modes at every corner: setup +0.24 ps (slow), +161.7 ps (typical),
       +212.7 ps (fast); hold +11.0 ps (slow), +8.2 ps (typical), +1.7 ps (fast), 37,306 endpoints
   * - ir
     - pass on both nets: VDD 0.32% (2.24 mV at ``clkbuf_4_13__f_clk_regs``), VSS 0.57%
       (3.98 mV at ``wire14454``), against 0.8%. The check fails only because nothing fails
       under the row ``mfsr_part:ir`` any more; the row is removed
   * - routing
     - fail: the router's 74 violations (75 counted here), 28 shorts among them, at
       (96 to 102, 45 to 53) um and (115.9 to 116.6, 45.3 to 49.4) um, and one metal spacing at
       (24.3, 88.8) um
   * - lvs
     - fail: 13 shorts, all at the router's violations (``VDD`` to ``_040046_``,
       ``_039605_`` to ``rsp_data[12]`` and others); no open
   * - drc
     - fail: 2 markers of M4.S.2 at (99.90, 46.18) um, at a router violation; the deck ran on
       74 of the 368 windows
   * - clocks
     - fail: clock-pin slew 60.76 ps at the typical corner against 60 ps, at
       ``lanes[2].u_sad_lane.ad_rank[8]/CLK``, 1 of 8,730 pins; skew 85.1 ps, latency 326.2 ps
   * - electrical
     - open: 8 pins over the 320 ps slew limit at the fast corner (worst 323.7 ps at
       ``_109338_/A1``), all on ``net10428``, which the placement repair's ``place10428`` (BUFx10,
       SLVT after the route repair) drives into 84 sinks; none at the slow or typical corner
   * - rtl
     - open: 1,368 of 8,397 registers' next states are not proved against the RTL; 611
       registers of the RTL and 390 of the netlist have no partner; equiv passes

Figures: 106.97 mW at the sustained workload, 9,747.1 um2 of cells (72,348 placed with taps and
fill), 60.4% utilization as signoff counts it, 685,428 um of wire.

Top
---

``SIGNOFF FAIL mfsr_top`` in 1 h 45 min, most of it in drc: 22 checks passed; macros, routing
and lvs failed only because nothing failed under their rows of ``signoff/pending`` any more
(the rows are removed); ir, slack, electrical and levels stayed open under their rows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - lock, size, structure, equiv, design, placement, crossings, grid, parasitics, corners,
       power, rtl, clocks, constrained, exceptions, sdc, goals
     - pass
   * - bench, coverage, gatesim, mutants
     - pass: 156.9 cycles per block, 100% lines and branches, mutants 96.7% (control 95%);
       survivors are a lane's clock-gate enable stuck at 1 and the ``stream_row`` case match of
       ``halfpel_interp`` inverted
   * - routing, lvs, macros
     - pass on their items: no router violation, no short or open; the rows are removed
   * - drc
     - pass on 626 of the 3,128 windows
   * - slack
     - open: setup +28.4 ps (slow), +161.7 ps (typical), +229.6 ps (fast) in func; hold
       +14.5 ps (slow), -5.5 ps (typical) and -17.3 ps (fast) in both modes, on one scan link,
       ``u_frame_seq.bands_done[1]`` to ``u_frame_seq.sad_shift[2]/SI``, whose flops hang on two
       branches of the clock trunk 87 ps apart (``runs/top_route_10.rst``)
   * - electrical
     - open: 60 pins over the 320 ps slew limit at the slow corner, 58 at typical and 63 at
       fast, in both modes; all but three on ``net5794`` (144 sinks, worst 367.1 ps at the fast
       corner) and three south inputs driven by their port
   * - ir
     - open: 4.66% on VDD (32.6 mV at ``u_part3``, 803.9, 256.3 um) and 3.86% on VSS (27 mV at
       ``u_part1``) against 2.2%, each at the middle of a partition, where the analysis feeds
       the partition's whole current in at the middle of its M6 supply pins (the voltage file
       lists one node for each partition, and the largest currents run along those pins toward
       it). The top's own cells drop at most 1.1% (7.6 mV in the spine). VDD is analysed this
       time, at 924 points under its bumps; VSS at 1,890
   * - levels
     - open: the partition's run says FAIL

Figures: 864.8 mW for the block at the sustained workload (855.8 mW of it in the partitions),
3,021.7 um2 of the top's own cells (20,295 placed), 405,456 um of wire, clock latency 858.6 ps
and skew 54.0 ps at the slow corner, clock-pin slew 55.2 ps.

Project checks
--------------

On the same two layouts:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - ``make scan-shift-part``
     - pass: 8 chains, 3,276 shift cycles, 74 s
   * - ``make scan-shift-top``
     - pass on the second attempt: 37 chains, 73,301 flops, 6,552 shift cycles, 118 s. The
       first attempt failed to link its simulator (``undefined reference to
       mfsr_part_protectlib_create``, with an unexpected end of file in an archive that
       Verilator's hierarchical build was still writing); the second, on the same build area,
       linked and passed
   * - ``make scan-in-paths``
     - pass
   * - ``make four-state``
     - pass: 66 signals known throughout after reset
   * - ``make slvt-share``
     - pass: 3.61% partition, 5.30% top, 3.67% block
   * - ``make utilization``
     - pass: 55.99% from the scan netlist; 60.44% as routed
   * - ``make channel-widths``
     - pass: 2.322 um
   * - ``make latency``
     - pass: 7 cycles at ``CANDIDATES`` 4, 5 and 6
   * - ``make flat-timing``
     - fail in all four runs: setup -3.2 ps at ``scan_out[16]`` (func, slow); hold -36.4 and
       -27.7 ps (func, slow and fast), -37.7 and -24.1 ps (shift), each at
       ``u_out_collect.port_valid``; out of the partitions -2.0 ps (func, fast), into them at
       least +98.8 ps. Each run printed 2,938 warnings about an object or net named NULL,
       not traced yet
