Run 7: the top on the per-partition band counts, signed off but for its static drop
====================================================================================

Run 6 built the partition and the top on the present RTL and passed the partition's sign-off
(``runs/release_6.rst``). Its top sign-off failed ``clocks`` on one clock pin and was stopped
during drc. This run continued in the same clone, at ``THREADS`` = 8, on the partition of run 6.
The clone was brought to commit bfa05da and then cebb588; make redid the top's stages from
``4_cts`` on, the only stage whose input changed, and no partition stage. The partition's inputs
are the same at 10c38ca and cebb588. The run is not a release, because its stages come from
several checkouts of one clone (partition up to ``5_3_eco`` from 6cb3c03, partition from
``5_4_clock`` on from c36c888, top up to ``3_place`` from 10c38ca, top from ``4_cts`` on from
bfa05da).

Cause of the clocks failure of run 6
------------------------------------

The run 6 sign-off read ``slew/func/TT`` and ``slew/shift/TT``: 68.071 ps (at most 60) at
``u_stripe_dist.stage_valid[1]$_SDFF_PN0_/CLK``, 1 of 3,535 pins over. In run 6's ``4_cts.odb``
that register stood at (339.3, 168.2) um on net ``clknet_2_3_0_clock_trunk_3_2``, whose buffer and
its three siblings all stood near (259, 167) um, with the other eight loads at x = 231 to 245 um.
The tap ``clock_trunk_3_2`` has 34 registers, and the tree builder covered them with one level of
four buffers at one spot, 81 um from that register, although it was asked for leaves within
40 um. Commit bfa05da moves each register clock pin more than 40 um from its buffer to a copy of
that buffer (specification, section Top clock tree). In this run the step printed::

   clock: u_stripe_dist.stage_valid\[1\]$_SDFF_PN0_ from clkbuf_2_3_0_clock_trunk_3_2 (80.9 um) to clock_split_0
   ...
   clock: 5 buffer copies for register clock pins over 40.0 um from their buffer

eight pins in all, from 40.2 to 80.9 um. The balance then added 52 delay buffers, as in run 6,
and the tree stage's hold repair 1,353 buffers (1,333 in run 6).

Top route
---------

The top's stages from ``4_cts`` to ``6_final.gds`` took 46 min (07:42 to 08:28 UTC).

* Main route: 6,289, 641, 378, 12, 4, 4, 1 and 1 violations, stopped at its bound of eight
  passes in 22 min. The one left was an M3 spacing between ``net564`` and VSS at (771.62,
  166.34) um.
* Hold ECO: 187 buffers on 158 endpoints below 10 ps. Its route, which routes the nets of the
  main route's last violations again, read 333, 88, 78, 7, 7, 1, 1 and 0 violations and
  converged in its eighth and last allowed pass, in 16 min.
* Route repair: setup +20.4 ps and hold +8.4 ps, no threshold swap. It listed the slew of the
  output port ``apb_prdata[0]`` at 331.2 ps against the flow's 280 ps; the sign-off does not judge
  a port's slew (see the README's known misses).

Top sign-off
------------

``make signoff-top-alone`` and the light checks ran from 08:50 UTC at commit cebb588;
``make flat-timing top-ir`` followed until 10:48.
``SIGNOFF OPEN mfsr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
rebuilt, faults, record``, in 1 h 28 min; its drc alone ran 5,254 s. ``levels`` passed on the
partition's SIGNOFF PASS of run 6.

.. list-table:: Top sign-off of run 7
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - setup, slow / typical / fast (func)
     - +30.1 / +142.2 / +202.4 ps
   * - hold, slow / typical / fast (func and shift)
     - +32.3 / +18.1 / +10.1 ps
   * - clock-pin slew at the typical corner
     - 41.0 ps at ``u_frame_seq.cfg_data[6]$_DFF_P_/CLK``, 0 of 3,535 over 60 ps
   * - port registers around their mean clock arrival
     - 23.9 ps (slow, ``clk``)
   * - router violations; drc
     - 0; 0 markers beyond the 19 stock rules, on 626 of the die's 3,128 windows
   * - lvs
     - pass, 0 shorts, 0 of 23,085 nets open
   * - placed cells; utilization
     - 21,606; 92.15% with the partitions
   * - power, workload
     - 879.3 mW, of which 870.5 mW in the eight partitions
   * - mutants
     - 96.7% overall, 95.0% on control logic (survivor 104)
   * - coverage
     - 100% lines, 100% branches
   * - ir
     - open under its ``tool:`` row: 4.741% VDD, 3.930% VSS

``signoff run signoff/mfsr_top.toml --only ir`` with signoff 1.6d on the top layout of run 6,
before this run, read the same 4.741% and 3.930%, so the ``tool:`` row stays.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make scan-shift-part``, ``make scan-shift-top``
     - pass: 8 of 8 partition chains (8,666 flops); 37 of 37 top chains (72,853 flops), 6,504
       shift cycles
   * - ``make scan-in-paths``
     - pass, both levels
   * - ``make four-state``
     - pass, 66 signals known throughout
   * - ``make slvt-share``
     - 3.44% partition, 4.70% top, 3.49% for the block
   * - ``make utilization``, ``make channel-widths``, ``make latency``
     - 56.05%; 2.322 um; 7 cycles at ``CANDIDATES`` 4, 5 and 6
   * - ``make flat-timing``, func
     - slow: setup +10.5 ps, hold +20.0 ps; fast: setup +212.8 ps, hold +7.6 ps
   * - ``make flat-timing``, shift
     - slow: setup +779.5 ps, hold +29.0 ps; fast: setup +890.5 ps, hold +8.5 ps
   * - ``make top-ir``
     - 1.84% VDD (at ``pclk_port_buffer``, 459.5, 2.4 um), 1.85% VSS, against 2.2%

Flat hold at the fast corner (+7.6 ps) is 0.8 ps better than the partition alone (+6.8 ps).

Not run or not read
-------------------

* No run from one checkout: the partition was not rebuilt at cebb588.
* The partition's own sign-off was not run again; ``levels`` reads its report of run 6.
* The top's drc ran on 626 of 3,128 windows, as the sign-off chooses them.
