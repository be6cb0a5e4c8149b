==============================================================
route-5: resets on clock edges, the frozen outline in the flow
==============================================================

route-5 is the first layout of the RTL with edge-asserted reset synchronizers (commit
20971b7) and of the flow that holds the frozen outline. ``make finish`` built it from
a clean clone with an empty build folder. The build reached the GDS from commit be80542,
and the finish stage was run again from commit a811436 with the lane trim that also
judges the shift mode. Its views and lane report are committed in 9925566. The whole
sign-off run was made on it from a clone of 9925566 with ``--record``, and the own
checks were run one by one beside it.

Resets between clock edges
==========================

Every reset synchronizer preset its second stage from the raw reset, so its output fell
between clock edges. Three outputs went through logic to registers that their reset does
not clear: rd_valid of the record FIFO (core_mi) into the core's record intake,
mi_tready and wr_ready (mi_core) into the parser and the FIFO's write side. An
assertion of mi_rst_n inside the setup window of a record pop could queue a target
made of two records, and core_rst_n dropped mi_tready in the middle of an mi_clk cycle.
A register cleared by a reset that fell inside its setup window could also hold a mix of
old and cleared bits for a cycle and pass it on to registers of another reset.

The second stage of every synchronizer that the logic uses now samples the first, so
its output falls after a clock edge. Each ready port keeps a synchronizer of its own that
its interface's reset presets, and that output gates the port alone (u_reset_ready,
u_reset_mi_ready, u_reset_p_ready). The bench's resets run has two new checks, and both
fail on the RTL of 8ff6679, before the mend::

    ERROR [cycle -1] mi_tready changed to 0 at 71051.970 ns, between rising edges of mi_clk
    ERROR [cycle 93953] no record popped in the cycle of an mi_rst_n assertion became a target

The bench reads no internal signal, so the FIFO's read valid is judged by its effect at
the ports: in 17 trials the timestamp's last beat steps by 0.8 ns against an mi_rst_n
assertion in the middle of a core_clk cycle, and the queue's counts must show the record
popped in that cycle joining the queue.

Two checks of the project followed the change. The scan stages modelled every
synchronizer output as preset, found only one register that the resets clear, and the
scan reorder stopped (be80542 models the second stage). The four-state run judged
apb_pslverr from 10 ns, one pclk edge before the registers behind p now clear, and
failed; it now judges from 20 ns (e3c7ec8).

The outline
===========

CORE_WIDTH_UM now holds the frozen 532.224 um, and the floorplan check compares the
core, the die and the setting with the frozen outline. The first run with the width set
came out one site wide, 532.278 um, because 532.224 / 0.054 rounds above 9,856 in
floating point; the new outline rules failed it::

    check_floorplan: outline/frozen_core    FAIL  core 532.278 x 342.360 um, frozen 532.224 x 342.360
    check_floorplan: outline/frozen_die     FAIL  die 536.598 x 346.680 um, frozen 536.544 x 346.680

The round-up now has a tolerance (b884e40). ``make floorplan-fault`` passes on
route-5's floorplan: the check fails on a copy one site narrower (core 532.170 um) and
on CORE_WIDTH_UM set to 531.900. The RTL of route-5 gives 11,390 um2 of cells in the
floorplan's count, which alone would have given a core 532.095 um wide.

The lanes in the shift mode
===========================

A sign-off run of the slack group on the first finish of route-5 failed output hold on
the three lanes in the shift mode, -5.2 ps at SS, -3.4 at TT and -3.3 at FF. There the
lanes are plain core_clk outputs with no hold budget, timed from the mean clock arrival,
and the lane cluster's leaf arrived about 19 ps earlier than in release-1.0.1. The lane
trim moved only fwd_clk's path, which that check does not see. It now also offers the
lanes' output buffers, inverters and registers in three groups and judges the shift
mode's lane hold beside the functional lane slacks (a811436)::

    lane_trim: as routed: worst -5.26 ps (func SS setup +7.86 hold +10.10, TT setup +2.46 hold +24.57,
      FF setup +0.39 hold +31.99; shift hold SS -5.26, TT -4.32, FF -0.08)
    lane_trim: chosen _123611_ to INVx2_ASAP7_75t_R, fwd_clk_output15112 to BUFx4_ASAP7_75t_R,
      lane cells at 1 to INVx2_ASAP7_75t_L, lane cells at 2 to SDFHx1_ASAP7_75t_L: worst +1.14 ps
      (func SS setup +10.09 hold +1.14, TT setup +4.35 hold +21.08, FF setup +1.35 hold +30.60;
      shift hold SS +8.76, TT +3.95, FF +4.62)

The sign-off read the shift hold 3.3 ps lower at FF than the trim (+1.35 ps): its
reference register for the mean arrival is another one there.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - synthesis, floorplan, power grid
     - 78, 4 and 183 s
     - 3.2 GB
     - 83,431 cells; core 532.224 x 342.360 um
   * - placement and scan stitch
     - 655 s and 64 s
     - 4.4 GB
     - 11,998 scan flops in 8 chains
   * - lane cluster, clock trees, scan by leaf, repair
     - 43, 308, 53 and 150 s
     - 2.6 GB
     - 629 hold buffers; 4,368 of 11,999 registers cleared by the resets
   * - global route and repair
     - 270 s
     - 3.9 GB
     - no overflow, 7.03% of the tracks; 86 hold buffers
   * - detailed route, 8 threads
     - 1,939 s
     - 20.3 GB
     - 0 violations
   * - ECO stage, 8 threads
     - 1,308 s
     - 23.3 GB
     - 298 cells added, 593 nets routed, 89,548 kept, 0 violations; core_clk setup +30.6
       ps at slow, hold -3.2 ps at fast on three endpoints in the flow's two-corner
       report (the sign-off reads +2.0 ps at FF)
   * - lane trim (a811436)
     - 463 s
     - 1.7 GB
     - as above
   * - finish and GDS
     - 48 s and 28 s
     - 4.7 GB
     - chain trace passed
   * - lane report and views
     - 562 s in all
     - 3.9 GB
     - lane report PASS; models' check FAIL (below)

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - release-1.0.1
   * - core_clk skew, SS, TT, FF (at most 80 ps)
     - **100.7** (FAIL), 75.6, 62.2 ps
     - 79.5, 57.2, 43.0 ps
   * - core_clk insertion, SS (at most 350 ps)
     - 338.6 ps
     - 336.8 ps
   * - fwd_clk at its pin, SS (at most 420 ps)
     - 372.9 ps
     - 377.7 ps
   * - worst lane skew to fwd_clk, SS and FF
     - -34.3 and -12.9 ps
     - -35.3 and -10.8 ps
   * - models' lane check (within 3 ps), SS and FF
     - **3.96** (FAIL) and 1.32 ps
     - 1.83 and 0.62 ps
   * - setup, core paths and lanes (sign-off)
     - +30.6 ps SS; lanes +10.1 SS, +4.3 TT, +1.35 FF
     - +28.1 ps SS; lanes +16.4, +6.4, +1.4
   * - hold (sign-off)
     - +2.0 ps FF; lanes +1.14 SS, shift +1.35 FF
     - +3.2 ps FF; lanes +2.6 SS
   * - removal (sign-off)
     - +8.8 ps FF, presetn to u_reset_p_ready
     - +14.5 ps FF
   * - utilization, SLVT share
     - 51.7%, 2.5% (2,261 of 88,784)
     - 51.8%, 2.7%

The skew is the lane cluster's lead. Its flops are the early end, 237.9 ps at SS against
338.6 ps for the latest flop, u_emission's queue entries. The tree stage aims the lane
leaf 35 ps ahead of the mean on placement estimates and put it 36 ps ahead (274.5
against about 310 ps), and the tree stage's report gave 274.6 to 330.0 ps over the
flops. After detailed routing and extraction the leaf is 37 ps earlier, and the latest
flops are 9 ps later. In release-1.0.1 the same leaf sat at 257.3 ps and kept 0.5 ps to the limit.
fwd_clk still reaches its pin 47 ps inside its 420 ps, so a smaller lead would fit. No
flavour swap on the routed database can take 21 ps off the lead: only core_clk_end_0
feeds the cluster alone, and the chain above it feeds other branches too. The fix is a
smaller LANE_CLOCK_ADVANCE_PS, which needs the layout built again from the tree stage.
That was not run.

The models' check fails at SS because the model writer's own delay calculation now
puts fwd_clk 10.0 ps later than the report does, against 6.5 ps for the lanes. The trim
chose RVT cells on fwd_clk's path, which widen that gap (release-1.0.1's low-VT cells
gave 1.83 ps). The cause inside the writer was not found. ``make model-fault`` fails
with it, because its unchanged copy of the models must pass first.

Own checks
==========

scan flush (8 chains, 11,998 flops), four-state run of the final netlist, floorplan check
(frozen core and die), memory activity (0.0074 access rate), pin order, lane report,
``make lane-fault`` (+86.8 ps at SS on the slowed lane, exit 1; exit 2 without
parasitics), ``make floorplan-fault`` and the latency sweep on the final netlist (336
cases, 672 matches, 19 cycles in every one; 2,264 s on 4 jobs beside the sign-off run)
passed. Layout targets failed on core_clk skew at SS, the models' check failed, and
``make model-fault`` failed with it. ``make model`` was not run for route-5, and the
stages were not run through ``make signoff``: the views were written and committed
first, then the sign-off command and the own checks were run on their own, and ``make
build-record`` last, with the sign-off run's time file copied into the build's logs.

Sign-off
========

``signoff run signoff/fujara_sfn.toml -j 10 --record`` from a clone of 9925566 ended
SIGNOFF PASS, 29 groups passed, in 4,427 s and 21.4 GB (runs/route-5.signoff.txt). It
wrote runs/signoff.csv, so no record was compared. The lock group passed with the new
limits, whose die and core areas are now bounded from both sides::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  crossings    8 of 8 items passed, 878 s
    PASS  slack        42 of 42 items passed, 2162 s
    PASS  drc          3 of 3 items passed, 2513 s
    PASS  routing      6 of 6 items passed, 4412 s
    SIGNOFF PASS fujara_sfn: 29 passed; not applicable: frozen, antenna, levels, faults, record

Port skew at the core_clk port registers 32.0 ps at SS (release-1.0.1: 37.9 ps), clock
slew 35.0 ps at TT, signal slew 294.5 ps, IR drop 1.20% on VDD and 1.84% on VSS, power
96.31 mW at TT over the workload (clock power 17.2 mW), 797,309 um of wire, 12,435 um2 of
cells, and DRC clean in the 378 windows sampled. The sign-off's own clock skew figure,
not judged, is 102.3 ps.

Checksums
=========

``make build-record RUN=route-5 COMMIT=a811436`` gave these sha256 sums of the stage
results and views (a GDS with its dates zeroed, a SPEF without its date line), for a
later build to compare with::

    a500283715d2bb8bc53d76d99896855d865f6e7b2060e964b17744132e9d2e3f  1_synth.v
    f10fa4a6d5b17dc75b4d1b8a5f0f6156ecb69edefedf3359ae285c24b570976b  2_floorplan.odb
    7a07f626e11cdf37d4a52d24c50b7c6e0479744f66d3bef2a2f94e2ec5190431  3_place.odb
    92fd5696b113a816e11a68909b6beca79f5c726d0e209811039febbb3e0422b7  3_scan.odb
    a17381548da0784c8c4e0dcd16ffa8ea5b8d710f3ae0e126b461bb9c9695ddad  objects/4_2_tree.odb
    afd9a7b65d4413e6f2ad63475b926a8ac6986ca5fd978fa2729cd736a221ca50  4_cts.odb
    f024c767b6fdba94b92790659af077610f20659b458e4aca0e3bc3872da22a0a  objects/5_1_global.odb
    9a779f4b03972cc4b676b1d3decdaf06d3b04ed3bef3077754a648aa4568c375  5_route.odb
    ae53131e269a50d12cca9856f3be65d7ae5dfd9495ff3ce58595dfdd66fd7aff  5_eco.odb
    7fd1ab0757945e87e314483c12d181342950560021ef92bfeadb0208b9535200  objects/5_eco.spef
    b96cf575d156dbf45fe45b2ebf8ed4ddf3d801dd3d5ddaaf25ee1edfe5825efb  6_final.odb
    a536495a6b518ce4d9b90c66b0f8cea1627e4d82bd1e32bdc88b6f3fa6de7e4d  6_final.def
    e9ce92421a2e156b1614079ac0e7f523941a180cdaeff4b4ee805bb037e7bffc  6_final.v
    9b74fbd82afcfdb5f65a025c4d087ff778a7fde4e30d2667c51ff53d6378647f  6_final.gds
    9b74fbd82afcfdb5f65a025c4d087ff778a7fde4e30d2667c51ff53d6378647f  handoff/fujara_sfn.gds
    68839812c1dd7312a8ed83794e7980f4d64e67215b6b1b52ff6c1872c08e2967  handoff/fujara_sfn.lef
    e9ce92421a2e156b1614079ac0e7f523941a180cdaeff4b4ee805bb037e7bffc  handoff/fujara_sfn.v
    8dfed7c4d1938bb3c8e78e7eacaef56033275be789995013b8a998ecfdf59225  handoff/fujara_sfn.spef
    8f23c59826fcbbf43ea70a7f5e8fffb97a32515e65f96b43b39162bedd233469  handoff/fujara_sfn_SS.lib
    002c5f07b0d981479c66c4ed1797ed77eafd57212f2866544f50db3ffff88876  handoff/fujara_sfn_TT.lib
    3d539285ef82274267d73d96da3d0ba0bfa4eb4a9a59bdea703eef00a663fc5b  handoff/fujara_sfn_FF.lib
    a1b8b8dab31c69e6a09f1562ae51cfedd34393fe2a34d34e0a503f6d96822993  handoff/fujara_sfn_func.sdc
    6e6fd2cf6268eb7578c38e62b1c64dca90f37f208adf5b73b7a2997f7d67d107  handoff/fujara_sfn_shift.sdc
    ce88c038cfa0002ce31b26851fe530c720dc0b068ebeac583bbc2356cbb9a594  handoff/lane_skew.json
