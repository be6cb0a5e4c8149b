======================================================
route-8: the request mend with a pad ahead of the tree
======================================================

route-8 is the layout of the RTL of 89421a2, which keeps a CONTROL request written at the
pclk edge at which the request bits realign after a reset, with the flow of 0a8f616. That
commit counts the pads ahead of core_clk's tree to the nearest pad, which route-7 missed
by truncation (runs/route-7.rst). Settings and outline are route-6's.

How it was built
================

``make finish`` from a clone of 0a8f616, in route-7's build folder and with an empty
HOME. Synthesis, floorplan, power grid, placement and the first scan stitch are route-7's
(their stage keys are equal, since 0a8f616 changes only the tree stage), and every stage
from the lane cluster on was built again. ``make views RUN=route-8 COMMIT=0a8f616`` wrote
the lane report and the views, committed in a07f73d, and the whole sign-off run with
``--record`` and the own checks were made from a clone of a07f73d. No second build of
route-8 was made.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - synthesis, floorplan, power grid, placement, scan stitch
     - route-7's (104, 5, 267, 994 and 75 s)
     - 4.4 GB
     - 83,835 cells from synthesis; core 532.224 x 342.360 um; 11,998 scan flops in 8
       chains
   * - lane cluster, clock trees, scan by leaf, repair
     - 43, 463, 76 and 173 s
     - 2.5 GB
     - one pad ahead of core_clk's tree (0.98 of a pad early); sinks 297.9 to 328.1 ps
       at SS on placement estimates, the lane leaf 5.5 ps ahead of its aim; 665 hold
       buffers
   * - global route and repair
     - 455 s
     - 3.8 GB
     - no overflow, 7.15% of the tracks; 75 hold buffers
   * - detailed route, 8 threads
     - 2,607 s
     - 19.5 GB
     - 0 violations
   * - ECO stage, 8 threads
     - 2,289 s
     - 23.1 GB
     - 179 cells added (176 hold buffers), 358 nets routed, 90,944 kept, 0 violations;
       the stage's report gave +30.1 ps of setup and +3.1 ps of hold on core_clk
   * - lane trim
     - 927 s
     - 1.8 GB
     - as below
   * - finish and GDS
     - 93 s and 50 s
     - 4.7 GB
     - chain trace passed
   * - lane report and views
     - 372 s and 1,103 s
     - 3.9 GB
     - lane report PASS; models' check PASS

The detailed route and ECO stages took 953 s and 923 s longer than route-6's (route-7:
584 s and 156 s longer), with only the layout-target read of the routed database beside
them, in the ECO stage's first minutes. The cause was not looked for.

The lane trim found the layout as routed within its window (worst +1.43 ps, output setup
at FF) and chose one swap, fwd_clk's delay buffer to RVT::

    as routed: worst +1.43 ps (func SS setup +11.12 hold +10.17, TT setup +4.26 hold +25.75,
      FF setup +1.43 hold +33.53; shift hold SS +16.67, TT +10.51, FF +8.04)
    chosen fwd_clk_delay14596 to BUFx2_ASAP7_75t_R: worst +3.29 ps (func SS setup +16.97
      hold +4.29, TT setup +7.62 hold +22.43, FF setup +3.29 hold +31.57; shift hold SS
      +16.67, TT +10.51, FF +8.04)

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - route-8
     - route-7 (ECO database)
     - route-6
   * - core_clk insertion, SS (at most 350 ps)
     - 327.2 ps
     - **350.7** (FAIL)
     - 339.2 ps
   * - core_clk skew, SS, TT, FF (at most 80 ps)
     - 69.9, 47.8, 37.4 ps
     - 74.4, 62.8, 57.9 ps
     - 74.5, 55.5, 48.2 ps
   * - fwd_clk at its pin, SS, TT, FF (at most 420 ps)
     - 375.8, 294.7, 255.3 ps
     - 390.0, 309.7, 270.9 ps
     - 384.9, 301.9, 261.3 ps
   * - worst lane skew to fwd_clk, SS and FF; lane to lane
     - -33.8 and -12.9 ps; 2.4 and 1.0 ps
     - before the trim
     - -35.0 and -12.4 ps; 2.7 and 1.2 ps
   * - models' lane check (within 3 ps), SS and FF
     - 0.56 and 0.12 ps
     - not run
     - 0.56 and 0.12 ps
   * - utilization, SLVT share
     - 51.9%, 2.4% (2,184 of 89,946)
     - 51.9%, 2.7%
     - 51.7%, 2.6% (2,268 of 88,788)

With the pad ahead of the tree, the latest sink (a queue entry of u_emission's channel 1)
arrives at 327.2 ps at SS, 23.5 ps earlier than in route-7 and 12.0 ps earlier than in
route-6. The early end is the lane cluster (lane_data[1]'s flop at 257.3 ps at SS), which
arrives 40.6 ps earlier than the tree stage's estimate on placement (route-6: 38.9 ps).

Own checks
==========

From the clone of a07f73d, beside the sign-off run for part of the time, with
``RUN=route-8 COMMIT=0a8f616``:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``make scan-flush``
     - PASS, 8 chains, 11,998 flops
     - 352 s
   * - ``make four-state-netlist``
     - PASS on the final netlist
     - 55 s
   * - ``make layout-targets``
     - PASS, figures above
     - 295 s
   * - ``make check_floorplan``
     - PASS (frozen core and die)
     - 16 s
   * - ``make macro-activity``
     - PASS, mean access rate 0.0074
     - 48 s
   * - ``make floorplan-fault``
     - PASS: the check fails on a copy one site narrower and on CORE_WIDTH_UM 531.900
     - 19 s
   * - ``make lane-fault``
     - PASS: +83.7 ps at SS on the slowed lane (exit 1), exit 2 without parasitics
     - 384 s
   * - ``make model-fault``
     - PASS: the unchanged models pass (0.56 ps), a lane arc 5 ps late fails, a report
       without the models' condition fails
     - 1 s
   * - ``make pin-order``
     - written, handoff/pin_order.txt
     - a few s
   * - ``make latency``
     - PASS: 336 cases, 672 matches on the RTL and on the final netlist, 19 cycles in
       every one (runs/latency.rst)
     - 3,614 s on 4 jobs, beside the views and the sign-off run

``make model`` was not run for route-8, and the stages were not run through ``make
signoff``: the views were written and committed first, then the sign-off command and the
own checks were run on their own, and ``make build-record`` last.

Sign-off
========

``signoff run signoff/fujara_sfn.toml -j 10 --record`` from a clone of a07f73d ended
SIGNOFF PASS, 29 groups passed, in 6,805 s and 19.9 GB, beside the latency sweep
(runs/route-8.signoff.txt). It wrote runs/signoff.csv, so no record was compared;
against route-6's record the worst setup slack moved from +2.64 to +3.29 ps, the worst
hold slack from +1.43 to +3.06 ps, the power from 96.34 to 95.28 mW and the wire from
797,335 to 810,397 um. The bench's new sweep of CONTROL requests ran in the resets run
on the RTL and in gatesim on both netlists::

    PASS  gatesim      24 of 24 items passed, 932 s
    PASS  slack        42 of 42 items passed, 4799 s
    PASS  clocks       22 of 22 items passed, 6238 s
    PASS  routing      6 of 6 items passed, 6786 s
    SIGNOFF PASS fujara_sfn: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-8
     - route-6
   * - setup, core paths at SS; lane outputs SS, TT, FF
     - +30.1 ps; +17.0, +7.6, +3.29 ps
     - +22.4 ps; +17.9, +7.4, +2.64 ps
   * - hold at FF; lane output hold at SS; shift-mode lane hold at FF
     - +3.06 ps (u_delay's tap into the Farrow); +4.29 ps; +12.1 ps
     - +1.43 ps; +2.99 ps; +12.7 ps
   * - removal at FF (presetn to u_reset_p_ready)
     - +18.1 ps
     - +8.8 ps
   * - port skew, core_clk port registers, SS, TT, FF
     - 25.5, 13.3, 10.8 ps
     - 32.0, 22.4, 23.0 ps
   * - clock slew (TT), signal slew
     - 34.1 ps, 282.5 ps
     - 35.2 ps, 285.5 ps
   * - static IR drop, VDD and VSS
     - 1.12% (7.8 mV), 1.51% (10.6 mV)
     - 1.21%, 1.85%
   * - power at TT over the workload (clock)
     - 95.28 mW (16.2 mW)
     - 96.34 mW (17.2 mW)
   * - cell area, utilization
     - 12,683 um2, 51.9%
     - 12,435 um2, 51.7%

DRC was clean in the 378 windows sampled; the coverage was 99.7% of lines and 97.6% of
branches, and the mutants 29 of 30 and 19 of 20, with the same two survivors as route-6.
The trim read the shift mode's lane hold at FF 4.1 ps below the sign-off (+8.04 against
+12.1 ps); the two take another register as the mean arrival there.
