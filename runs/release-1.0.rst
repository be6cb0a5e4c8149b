=============================================
release-1.0: make signoff from a clean clone
=============================================

Run release-1.0 is release 1.0 of the block. It is ``make signoff RUN=release-1.0
SIGNOFF_FLAGS=--release``, started at 12:53:54 UTC on 2026-12-26 in a fresh clone of
commit a4c0d85 with no build folder, every stage on 4 threads as pinned in the flow
settings. RTL of commit 0ab7dd6; flow, constraints and checks of commit a4c0d85, whose
back end equals route-4's (commit bb4cfae) except for the views' headers and the
Makefile's sign-off options. The release note is doc/release-1.0.rst.

Stages
======

Times and peak memory from each stage's ``logs/*.time``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - synthesis
     - 80 s
     - 0.4 GB
     - 1_synth.v identical to route-4's (md5)
   * - floorplan and power grid
     - 5 s and 225 s
     - 3.2 GB
     - 2_floorplan.odb identical to route-4's (md5)
   * - placement and scan stitch
     - 691 s and 50 s
     - 4.4 GB
     - 3_place.odb identical to route-4's (md5)
   * - lane cluster, clock trees, scan by leaf, repair
     - 45, 316, 56 and 138 s
     - 2.6 GB
     - 619 hold buffers; the clock tree, timing and check reports identical to
       route-4's (the databases differ in bytes, not in any report)
   * - global route and repair
     - 261 s
     - 3.7 GB
     - no overflow, 7.07% of the tracks; 95 hold buffers; reports identical to route-4's
   * - detailed route
     - 3,105 s
     - 19.0 GB
     - 0 violations; **not identical to route-4**: core_clk setup +13.5 ps (route-4
       +16.0), hold -13.3 ps on 96 endpoints (route-4: 95); the lanes within 0.7 ps of
       route-4's
   * - ECO stage
     - 3,359 s
     - 22.7 GB
     - 181 hold endpoints, 174 hold buffers (route-4: 182 and 175), every net routed
       again, 0 violations; core_clk setup +9.9 ps, hold +0.2 ps (flow report)
   * - lane trim
     - 340 s
     - 1.7 GB
     - as routed -2.61 ps at FF (route-4: -2.43); chose the same flavours as route-4,
       inverter L, delay buffer R, output buffer L: +1.32 ps FF setup, +1.96 ps SS hold
       (route-4: +1.51 and +1.81)
   * - finish and GDS
     - 58 s and 32 s
     - 4.7 GB
     - chain trace passed
   * - views and lane report
     - 112 s and 648 s
     - 3.7 GB
     - lane report PASS; views built; model check FAIL by 0.52 ps (below)
   * - whole sign-off run, release bars
     - 5,795 s
     - 
     - SIGNOFF FAIL, failed only rebuilt (route-4's views committed); 29 groups passed
   * - own checks
     - 469 s
     - 3.0 GB
     - scan flush, four-state netlist, layout targets, floorplan check, memory activity
       and pin order: all PASS

So the flow repeated route-4's netlist and placement to the byte and every report up to
global routing (the databases after the tree differ in bytes, not in any report), and
detailed routing on 4 threads did not: the same global routes gave different detailed
routes. Every later figure
therefore moves by a few tenths of a ps to a few ps against route-4's.

Final layout targets
====================

``make layout-targets`` inside ``make signoff`` (``scripts/layout_targets.py`` on
``6_final.odb`` with ``objects/5_eco.spef``, one corner a session):

.. list-table::
   :header-rows: 1

   * - target
     - SS
     - TT
     - FF
     - route-4 (SS, TT, FF)
   * - core_clk skew (at most 80 ps)
     - 68.2 ps
     - 45.8 ps
     - 48.4 ps
     - 70.2, 46.9, 46.3 ps
   * - core_clk insertion (at most 350 ps)
     - 325.3 ps
     - 259.0 ps
     - 237.6 ps
     - 326.7, 260.0, 236.9 ps
   * - fwd_clk at its pin (at most 420 ps)
     - 377.7 ps
     - 297.4 ps
     - 258.4 ps
     - 377.2, 296.9, 257.8 ps
   * - worst lane skew to fwd_clk (within 60 ps)
     - -35.8 ps
     - -18.8 ps (not judged)
     - -11.0 ps
     - -36.0, -11.2 ps (SS, FF)
   * - lane to lane (at most 40 ps)
     - 2.6 ps
     - 1.7 ps (not judged)
     - 1.2 ps
     - 2.6, 1.2 ps (SS, FF)

Utilization 51.7%, SLVT share 2.4% (2,100 of 88,983 cells without fill, taps and
macros). The final netlist holds 888 hold buffers (619 after the tree, 95 at global
route, 174 in the ECO stage) and the fixed delay buffer on fwd_clk's path; route-4 held
889 and one ECO delay cell.

Lane report and hand-off views
==============================

``make lane-report`` (handoff/lane_skew.txt): PASS. Worst lane skew to fwd_clk -35.8 ps
at SS and -11.0 ps at FF (lane_frame), lane to lane 2.6 and 1.2 ps (route-4: -36.0,
-11.2, 2.6, 1.2).

``make views`` wrote every view in 648 s, each openroad session at most 3.7 GB. Its
model check then failed as on route-4: the models' lane skew differs from the lane report
by up to 3.52 ps at SS and 0.52 ps at FF, over the 3 ps tolerance (an open item, in
signoff/pending). The LEF that it wrote equals route-4's; the models differ from
route-4's in 411 to 457 entries beyond 1% or 0.5 ps (mostly input constraints of a few
ps), and the SDCs in their measured arrivals (core_clk late arrival 324.3 ps at SS
against route-4's 326.0).

``tests/lane_fault/run.sh`` on this build: the report fails on the slowed lane_data[0]
(+83.8 ps SS, +39.6 ps FF, lane to lane 117.9 and 50.0 ps) and cannot run without its
SPEF: PASS.

Sign-off
========

The whole run inside ``make signoff`` (``signoff run signoff/fujara_sfn.toml -j 8
--release``, from 15:33 UTC) compared the views committed at a4c0d85, route-4's, with the
ones just built, and failed that one check: rebuilt, 1 of 6 items (the LEF). Every other
group passed.

Commit a6f51e4 committed release-1.0's views and lane report. From a fresh clone of it,
with its build folder linked to release-1.0's, ``signoff run signoff/fujara_sfn.toml
--release -j 6 --out build/signoff/release-check`` (15:36 to 17:05 UTC, beside the first
run and the latency sweep): **SIGNOFF PASS**, 30 groups passed, rebuilt 6 of 6, record
within 2% of all 20 figures of runs/signoff.csv. The verdict lines of both runs are in
runs/release-1.0.signoff.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - route-4
   * - setup, core paths (SS)
     - +9.9 ps
     - +8.1 ps
   * - lane output setup (FF)
     - +1.3 ps
     - +1.5 ps
   * - hold (FF)
     - +1.8 ps, mi_tdata[40] into the parser
     - +2.2 ps, mi_tdata[41]
   * - lane output hold (SS)
     - +2.0 ps
     - +1.8 ps
   * - removal (FF)
     - +19.8 ps
     - +19.8 ps
   * - core_clk port skew (SS, limit 50 ps)
     - 46.9 ps
     - 45.8 ps
   * - signal slew (limit 320 ps)
     - 286.7 ps
     - 286.7 ps
   * - IR drop VDD, VSS
     - 1.31%, 1.72%
     - 1.31%, 1.72%
   * - power (TT, workload)
     - 96.01 mW
     - 96.01 mW
   * - wire length
     - 800,761 um
     - 800,765 um

Emission latency on the final netlist
=====================================

``scripts/latency_table.py --netlist build/fujara_sfn/6_final.v --run-name release-1.0
--netlist-commit a4c0d85 --netlist-ffts 0123 --netlist-guards 0123456 --netlist-jobs 4``
in the release clone after the finish stage, beside the sign-off runs: 336 cases and 672
matches on the RTL and as many on the netlist, 19 cycles throughout; netlist build 241 s,
sweep 2,590 s (runs/latency.rst).
