====================================================
route-6: the lane cluster's leaf 10 ps ahead
====================================================

route-6 is route-5's RTL, outline and flow with LANE_CLOCK_ADVANCE_PS set to 10 instead
of 35 (commit 75992c4). It mends the two own targets that route-5 missed: core_clk's
skew at SS and the hand-off models' lane check.

How it was built
================

The database is the one built in run cts-3 (runs/cts-3.rst): route-5's build folder
copied with its stage keys, then ``make finish LANE_CLOCK_ADVANCE_PS=10`` from a clone of
d0860fc, which built the lane cluster, clock tree, scan, repair, routing, ECO, lane trim,
finish and GDS stages again. Synthesis, floorplan, power grid, placement and the first
scan stitch are route-5's (from be80542). A stage's key is the sha256 of its input files,
of the setting values of its sections and of the tool versions, so it does not depend on
where a value was given. After 75992c4 set the value in flow/backend_settings.mk and the
clone was brought to 75992c4, ``make finish`` rebuilt nothing (every key equal) and
exited 0. ``make views RUN=route-6 COMMIT=75992c4`` then wrote the lane report and the
views, committed in 04232c1, and the whole sign-off run with ``--record`` and the own
checks were made from a clone of 04232c1.

A second build, ``make finish`` and then ``make views`` from a clean clone of 04232c1
with an empty build folder and an empty HOME (run route-6-second, 2 h 43 min from
synthesis to the views, beside the sign-off run and CI for part of it), gave every stage
result and view that ``make build-record`` lists equal byte for byte to route-6's,
6_final.gds, the SPEF and the three models included, with two exceptions: the lane
report's JSON, which names its run and commit, and 3_place.odb, in which one cell
(_082985_, OA21x2) came out mirrored (MY against R0) at the same place. The scan
stage's 3_scan.odb, which is built from it, was equal again, and so was every later
result. The LEF, the models and the SDCs equal the committed ones.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - synthesis, floorplan, power grid, placement, scan stitch
     - route-5's
     - route-5's
     - 83,431 cells; core 532.224 x 342.360 um; 11,998 scan flops in 8 chains
   * - lane cluster, clock trees, scan by leaf, repair
     - 44, 299, 54 and 130 s
     - 2.6 GB
     - lane leaf at 303.6 ps at SS on placement estimates, 0.1 ps off its aim; 629 hold
       buffers
   * - global route and repair
     - 256 s
     - 3.9 GB
     - no overflow, 7.03% of the tracks; 86 hold buffers
   * - detailed route, 8 threads
     - 1,654 s
     - 19.6 GB
     - 0 violations
   * - ECO stage, 8 threads
     - 1,366 s
     - 23.4 GB
     - 301 cells added, 600 nets routed, 89,545 kept, 0 violations
   * - lane trim
     - 464 s
     - 1.7 GB
     - as below
   * - finish and GDS
     - 56 s and 34 s
     - 4.7 GB
     - chain trace passed
   * - lane report and views
     - 231 s and 722 s
     - 3.9 GB
     - lane report PASS; models' check PASS

The lane trim found the layout as routed within its window and chose one swap,
fwd_clk's delay buffer to RVT::

    lane_trim: as routed: worst +0.78 ps (func SS setup +12.04 hold +8.87, TT setup +4.07
      hold +25.74, FF setup +0.78 hold +33.91; shift hold SS +20.09, TT +15.50, FF +16.35)
    lane_trim: chosen fwd_clk_delay15276 to BUFx2_ASAP7_75t_R: worst +2.64 ps (func SS setup +17.93
      hold +2.99, TT setup +7.42 hold +22.42, FF setup +2.64 hold +31.94; shift hold SS +20.09,
      TT +15.50, FF +16.35)

fwd_clk's inverter and output buffer stay at low VT, as in release-1.0.1.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-5
   * - core_clk skew, SS, TT, FF (at most 80 ps)
     - 74.5, 55.5, 48.2 ps
     - **100.7** (FAIL), 75.6, 62.2 ps
   * - core_clk insertion, SS (at most 350 ps)
     - 339.2 ps
     - 338.6 ps
   * - fwd_clk at its pin, SS, TT, FF (at most 420 ps)
     - 384.9, 301.9, 261.3 ps
     - 372.9, 289.7, 248.7 ps
   * - worst lane skew to fwd_clk, SS and FF; lane to lane
     - -35.0 and -12.4 ps; 2.7 and 1.2 ps
     - -34.3 and -12.9 ps; 2.2 and 1.4 ps
   * - models' lane check (within 3 ps), SS and FF
     - 0.56 and 0.12 ps
     - **3.96** (FAIL) and 1.32 ps
   * - setup, core paths and lanes (sign-off)
     - +22.4 ps SS; lanes +17.9 SS, +7.4 TT, +2.64 FF
     - +30.6 ps SS; lanes +10.1 SS, +4.3 TT, +1.35 FF
   * - hold (sign-off)
     - +1.43 ps FF (u_emission's product into a queue entry); lanes +2.99 SS, shift
       mode +12.7 FF
     - +2.0 ps FF; lanes +1.14 SS, shift mode +1.35 FF
   * - recovery and removal (sign-off)
     - +43.9 ps SS, core_rst_n to u_reset_ready; +8.8 ps FF, presetn to u_reset_p_ready
     - removal +8.8 ps FF
   * - port skew, core_clk port registers (at most 50 ps)
     - 32.0 ps SS, 22.4 TT, 23.0 FF
     - 32.0 ps SS
   * - utilization, SLVT share
     - 51.7%, 2.6% (2,268 of 88,788)
     - 51.7%, 2.5% (2,261 of 88,784)

The early end of the skew is still the lane cluster, 264.7 ps at SS against 339.2 ps for
the latest flop (u_emission's queue entry 327); the memories' clock pins lie within 264.7
to 304.7 ps. The tree stage put the leaf 0.1 ps off its aim on placement estimates, and
after routing and extraction it arrives about 39 ps earlier, as in route-5. That error of
the tree stage's estimate is not removed; the smaller aim leaves 5.5 ps of the limit at
SS.

The models' lane check passes with 0.56 ps at SS. At SS the model writer puts fwd_clk 5.9
to 6.5 ps later than the lane report without the board driver, and the lanes 6.0 to 6.5
ps later, so the skews agree; in route-5, whose trim had put fwd_clk's inverter and
output buffer at RVT, the two offsets were 10.0 and 6.5 ps and the check failed with
3.96 ps. Why the writer times RVT cells on that path
differently was not found.

Own checks
==========

From the clone of 04232c1, beside the sign-off run, with ``RUN=route-6 COMMIT=75992c4``:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``make scan-flush``
     - PASS, 8 chains, 11,998 flops
     - 216 s
   * - ``make four-state-netlist``
     - PASS on the final netlist
     - 35 s
   * - ``make layout-targets``
     - PASS, figures above
     - 213 s
   * - ``make check_floorplan``
     - PASS (frozen core and die)
     - 11 s
   * - ``make macro-activity``
     - PASS, mean access rate 0.0074
     - 34 s
   * - ``make floorplan-fault``
     - PASS: the check fails on a copy one site narrower (core 532.170 um) and on
       CORE_WIDTH_UM 531.900
     - 12 s
   * - ``make lane-fault``
     - PASS: +82.3 ps at SS on the slowed lane (exit 1), exit 2 without parasitics
     - 287 s
   * - ``make model-fault``
     - PASS: the unchanged models pass (0.56 ps), a lane arc 5 ps late fails (5.56 ps),
       a report without the models' condition fails
     - 1 s
   * - ``make pin-order``
     - written, handoff/pin_order.txt (run in the clone at 75992c4, before the views
       were committed)
     - a few s
   * - ``make latency``
     - PASS: 336 cases, 672 matches on the RTL and on the final netlist, 19 cycles in
       every one (runs/latency.rst)
     - 2,617 s on 4 jobs

``make model`` was not run for route-6, and the stages were not run through ``make
signoff``: the views were written and committed first, then the sign-off command and the
own checks were run on their own, and ``make build-record`` last.

Sign-off
========

``signoff run signoff/fujara_sfn.toml -j 10 --record`` from a clone of 04232c1 ended
SIGNOFF PASS, 29 groups passed, in 5,923 s and 20.8 GB, beside the own checks
(runs/route-6.signoff.txt). It wrote runs/signoff.csv, so no record was compared; against
route-5's record the worst setup slack moved from +1.35 to +2.64 ps, the worst hold slack
from +1.14 to +1.43 ps, the power from 96.31 to 96.34 mW and the wire from 797,309 to
797,335 um::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        42 of 42 items passed, 3315 s
    PASS  drc          3 of 3 items passed, 1938 s
    PASS  clocks       22 of 22 items passed, 5123 s
    PASS  routing      6 of 6 items passed, 5908 s
    SIGNOFF PASS fujara_sfn: 29 passed; not applicable: frozen, antenna, levels, faults, record

Clock slew 35.2 ps at TT, signal slew 285.5 ps at SS, IR drop 1.21% (8.44 mV) on VDD and
1.85% (12.9 mV) on VSS beside the north-west clock chain, power 96.34 mW at TT over the
workload (clock power 17.2 mW, memories 68.2 mW), 797,335 um of wire, 12,435 um2 of
cells (51.7% utilization), and DRC clean in the 378 windows sampled. The sign-off's own
clock skew figure, not judged, is 76.2 ps (route-5: 102.3 ps).

The lane trim read the shift mode's lane hold at FF 3.7 ps above the sign-off (+16.35
against +12.7 ps); the two take another register as the mean arrival there. The worst
core path at SS lost 8.2 ps against route-5 (+22.4 ps, u_emission's phase into
a queue entry); the lanes gained 7.8 ps of output setup at SS and 1.3 ps at FF, and their
output hold at SS 1.85 ps.

Checksums
=========

``make build-record RUN=route-6 COMMIT=75992c4`` gave these sha256 sums of the stage
results and views (a GDS with its dates zeroed, a SPEF without its date line). The first
four are route-5's, whose stages route-6 shares::

    a500283715d2bb8bc53d76d99896855d865f6e7b2060e964b17744132e9d2e3f  1_synth.v
    f10fa4a6d5b17dc75b4d1b8a5f0f6156ecb69edefedf3359ae285c24b570976b  2_floorplan.odb
    7a07f626e11cdf37d4a52d24c50b7c6e0479744f66d3bef2a2f94e2ec5190431  3_place.odb
    92fd5696b113a816e11a68909b6beca79f5c726d0e209811039febbb3e0422b7  3_scan.odb
    e0d95a759ddb9ab0768639c400040caca2a75c9fe3da4e1b252d9e0145978b0b  objects/4_2_tree.odb
    b46a807e689dbd70e422ae211cb702f477e279824a9fc1fa32cb82f704eeedb8  4_cts.odb
    0c7df2c0a72593f9f0a1d1dadb7d0d8baa150cb83dc10100a77d56f9a1462cc5  objects/5_1_global.odb
    e348ccec3fbfc9aa029a33caaa0f83377338c761268c6b533d4dc640fe7a9af5  5_route.odb
    02deca76ea67c54c2f0d6a7396e403d46ec7d2b6fc4316048f5b1cc7717bfc2c  5_eco.odb
    b10846637b42c084b24bb7795880d6f9b539871eeeb0610183997de49cd17ccd  objects/5_eco.spef
    dc4ed7081747615d500dafdbd37f8732b5346442813e61a0df85edf0009aa789  6_final.odb
    6fe32b8d67d58f2e8df185031dd5a6fb6b02ceb173876d47132a8d680c7761f6  6_final.def
    e2ba5ef9da28a79b9a21bc9e55fdc600e11f2f3c4b885f8755ddfe36a2668621  6_final.v
    8104ee08232beec0e6728d7d78e32b04d1b86984e4fa3e5d51ab18d3bd2b9a05  6_final.gds
    8104ee08232beec0e6728d7d78e32b04d1b86984e4fa3e5d51ab18d3bd2b9a05  handoff/fujara_sfn.gds
    68839812c1dd7312a8ed83794e7980f4d64e67215b6b1b52ff6c1872c08e2967  handoff/fujara_sfn.lef
    e2ba5ef9da28a79b9a21bc9e55fdc600e11f2f3c4b885f8755ddfe36a2668621  handoff/fujara_sfn.v
    8992872c20fcc7d34f0f1de6f64dca5a7287e303b518b5935bbcbbaeea7a0f80  handoff/fujara_sfn.spef
    58d174cf9c6653ea4366bf6b130660694edb9625b7be19cf79b5a461756cf72c  handoff/fujara_sfn_SS.lib
    9d90d0981f4a5feaf15c9d7c5dd64f3070235a2dfa99fbcb95b960c421c02f6d  handoff/fujara_sfn_TT.lib
    bb082e69b1ed19b7b6d26e7967e069ae08b107595a1e962508d0e19bd1fcbcb7  handoff/fujara_sfn_FF.lib
    5c0edb40d1f744e160ae9fe871235e1fcc6e69b16fe852d597ade5d320c24b79  handoff/fujara_sfn_func.sdc
    0b89e40d4fbe39cc09b738cfc3bd479958e507934dfb1c1eb965ce6e0fe7bb98  handoff/fujara_sfn_shift.sdc
    e39ecf9bd95d72d810540826d7709282f59edd71886c4add5192028ff9cfe9eb  handoff/lane_skew.json

The second build's sums differ only in these two lines::

    efc8f17d7dfac636dfdeffb77a28a0fa0c9039bf40d2b643db45bc97a9c6f1e9  3_place.odb
    b162177864d141b1195fb09039a456d907b883aa3ee6c9b69dac16750d82f535  handoff/lane_skew.json

Its ``make build-record`` failed, as it must, because that build had no sign-off run
(``build_record: FAIL, 1 files missing, first build/fujara_sfn/logs/signoff.time``); the
sums were written before that verdict.
