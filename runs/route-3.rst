==================================================================
route-3: the designed clock tree, hold at its cause, the ECO stage
==================================================================

Run route-3 rebuilds the back end from route-2's placement (RTL 0ab7dd6) with the flow of
commit a228a6e: the clock trees of flow/clock_tree.py (runs/cts-2.rst), the scan chains
stitched again in clock leaf order, hold repair with the HB cells and a margin of its own
at the memories, clocks routed on M6 and M7, and the new ECO stage after detailed
routing. Every stage ran with ``make`` on 4 threads.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - lane cluster and reset synchronizers
     - 39 s
     - 1.9 GB
     - SLVT cluster at the south pins, BUFx2_L delay on fwd_clk; the ready
       synchronizer moved 148 um nearer core_rst_n and 5 old reset buffers removed
   * - clock trees
     - 259 s
     - 2.4 GB
     - 369 gate-level cells, 1,045 leaf buffers, 32 branches; core_clk 306.8 to 345.1 ps
       at SS without the lane leaf (276.1 ps), placement estimates
   * - scan chains by clock leaf
     - 52 s
     - 1.7 GB
     - leaf changes along the six core chains from 988 to 1,127 a chain down to 130 to
       151; every chain ends on a flop that the resets clear
   * - setup and hold repair
     - 125 s
     - 2.6 GB
     - 546 hold buffers (route-2: 20,971); setup +0.6 ps, hold +5.0 ps at the flow's
       margins
   * - global route and repair
     - 256 s
     - 3.8 GB
     - no overflow, 7.1% of the tracks; clocks on M6 and M7; 109 hold and 41 slew
       buffers; setup +0.1 ps, hold +5.0 ps

At global route the design holds 88,673 cells without fill and taps (route-2: 110,957
after routing), 12,387.5 um2, 655 hold cells and 2,095 SLVT cells (2.4%).

Clock tree at global route
==========================

A first global route with clocks allowed on M5 to M7 put the clock trunks on M5, and
core_clk read 332.7 to 383.7 ps at SS on the global routes' parasitics (registers without
the lane cluster), 40 ps later than the tree stage had estimated with M6's values. With
clocks held to M6 and M7 the same tree reads:

.. list-table::
   :header-rows: 1

   * - corner
     - registers and memory pins
     - lane cluster (u_lane_tx)
   * - SS
     - 305.4 to 352.2 ps
     - 272.1 to 344.0 ps
   * - FF
     - 226.8 to 263.7 ps
     - 208.2 to 246.2 ps

The far memory pairs set the insertion, 2 ps over the limit of 350 ps on these
estimates; extraction after detailed routing decides it.

Detailed routing
================

Detailed routing took 2,830 s with a peak of 19.1 GB on 4 threads (route-2: 7,935 s and
41.0 GB), from 16,939 violations early in its first pass to 1,510 after it, 7 after the
third and 0 after the fourth. The router's memory follows the cells and nets it holds:
route-3 has 20% fewer cells than route-2, almost all of them the hold buffers that sat
on scan paths, and its first pass left a twelfth of route-2's violations to repair. The
flow's own timing after routing, on extracted parasitics with both corners loaded:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS
     - hold WNS
   * - core_clk
     - +31.3 ps
     - -36.7 ps on 148 endpoints (memory inputs, the bus's first stage), TNS -981.3 ps
   * - mi_clk
     - +1,405.0 ps
     - +3.8 ps
   * - pclk
     - +3,823.2 ps
     - +4.3 ps

The lane outputs show -146 ps of setup and -130 ps of hold in that session; that is the
two-corner mix of the forwarded clock's latency (runs/cts-2.rst), and the one-corner
figures below are the ones that count.

Layout targets on the routed database
=====================================

``scripts/layout_targets.py`` on ``5_route.odb`` and its SPEF, before the ECO stage, one
corner a session (derates removed, late arrivals):

.. list-table::
   :header-rows: 1

   * - target
     - SS
     - TT
     - FF
     - limit
     - route-2 at SS
   * - core_clk skew
     - 78.3 ps
     - 75.1 ps
     - 86.5 ps (miss)
     - 80 ps
     - 148.0 ps
   * - core_clk insertion
     - 367.6 ps (miss)
     - 317.2 ps
     - 296.6 ps
     - 350 ps
     - 466.1 ps
   * - fwd_clk at its pin
     - 402.3 ps
     - 327.5 ps
     - 290.9 ps
     - 420 ps
     - 478.5 ps
   * - worst lane skew to fwd_clk
     - -28.1 ps
     - -17.5 ps
     - -12.3 ps
     - +-60 ps at SS and FF
     - -46.8 ps
   * - lane to lane
     - 2.6 ps
     - 1.7 ps
     - 1.2 ps
     - 40 ps
     - 2.9 ps

Utilization 51.7%, SLVT share 2.4% (2,095 of 88,673 cells). The latest register at SS is
a pin-channel flop of bank 2 (``u_delay.bank[2].chan[2].macro_address[5]``) and the
latest memory pin bank 2's channel 3, both at the south-west end of the south chain.
At FF the spread is 210.1 to 296.6 ps: the far memories come last there too, because
the chains to them are mostly wire, whose delay falls less from SS to FF than the cells'
of the strip tree. The balance was made at SS only.

Own checks on the routed netlist, before the ECO stage
=======================================================

A netlist written from ``5_route.odb`` and the chains traced from it
(``scan_stitch.py --trace``: every chain stays on its clock and ends on a flop that the
resets clear):

- ``scripts/scan_flush.py``: PASS, 8 chains, 11,997 flops, 166 s of simulation.
- ``scripts/four_state_reset.py --netlist``: PASS, scan_out judged with the other
  control outputs.

ECO stage
=========

The ECO stage extracts the routed wires, repairs slew and hold (the memories with their
own margin) and keeps setup. On route-3 it found 343 hold endpoints and inserted 120 hold
buffers; no endpoint was left for its delay cells, and no setup path needed repair.

Its first form routed only the nets that the repair changed (482), with the untouched
wires kept. Twice, in a session of its own and in the repair's session, the router
routed every net again over the kept wires: 1.5 million violations at half of its first
pass, and 2.1 million at 80%. It was stopped both times. The stage now takes every
wire off after the repair and routes the whole block again from the global routes, which
costs a detailed route (about 47 minutes here).

The stage then ran in 3,172 s with a peak of 22.9 GB: extraction and repair, and a
detailed route of the whole block that converged to 0 violations. The flow's timing after
it, on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS
     - hold WNS
   * - core_clk
     - +26.7 ps
     - -8.1 ps on 7 endpoints, TNS -14.0 ps (memory inputs: bank 2 channel 2's chip
       enable -8.1 ps, a write data bit of bank 2 channel 0 -2.6 ps, one of guard
       channel 2 -1.1 ps)
   * - mi_clk
     - +1,399.2 ps
     - +4.1 ps
   * - pclk
     - +3,813.5 ps
     - +4.4 ps

Hold went from -36.7 ps on 148 endpoints to -8.1 ps on 7. The repair was made on the
old wires and the block was then routed again, so the memory inputs moved once more by up
to about 40 ps; the margin of 30 ps at the memories did not cover that on three wires.
A second round of the stage, or a repair on the new wires without rerouting the rest, is
the next step.

Finish and the final layout
===========================

The finish stage (fill, database, DEF, netlist, GDS) took 50 s and 4.7 GB, and the GDS
stream 30 s; the chain trace of the final database passed (every chain on its clock,
ending on a flop that the resets clear). The final layout holds 88,914 cells without
fill and taps (12,411.9 um2). ``make layout-targets`` on it:

.. list-table::
   :header-rows: 1

   * - target
     - SS
     - TT
     - FF
     - limit
   * - core_clk skew
     - 80.1 ps (miss)
     - 74.7 ps
     - 86.2 ps (miss)
     - 80 ps
   * - core_clk insertion
     - 367.9 ps (miss)
     - 317.3 ps
     - 296.7 ps
     - 350 ps
   * - core_clk mean arrival
     - 322.8 ps
     - 258.2 ps
     - 226.1 ps
     -
   * - fwd_clk at its pin
     - 401.1 ps
     - 326.2 ps
     - 289.6 ps
     - 420 ps
   * - worst lane skew to fwd_clk
     - -28.4 ps
     - -17.9 ps
     - -12.7 ps
     - +-60 ps at SS and FF
   * - lane to lane
     - 2.6 ps
     - 1.7 ps
     - 1.2 ps
     - 40 ps

Utilization 51.7%, SLVT share 2.4% (2,095 of 88,914). The ECO stage's full reroute moved
the SS skew from 78.3 to 80.1 ps, just over its limit.

The other own checks on the final layout, each through its make target:

- ``make scan-flush``: PASS, 8 chains, 11,997 flops, 172 s of simulation.
- ``make four-state-netlist``: PASS, scan_out judged.
- ``make check_floorplan``: PASS.
- ``make lane-report RUN=route-3 COMMIT=f6a95c5``: PASS, worst lane -28.4 ps at SS and
  -12.7 ps at FF, lane to lane 2.6 and 1.2 ps (handoff/lane_skew.txt).
- ``make pin-order RUN=route-3 COMMIT=f6a95c5``: PASS (handoff/pin_order.txt).

Sign-off groups run on the final layout
=======================================

``signoff run signoff/fujara_sfn.toml --only lock,crossings,slack,clocks,electrical --out
build/signoff/route3_timing``: lock PASS, crossings PASS (8 of 8, with the gating
register of the register bundle named). The timing groups were stopped after 20 minutes
in that session and judged in the whole run below.

Whole sign-off run
==================

``signoff run signoff/fujara_sfn.toml --record -j 6`` on route-3's final layout (commit
f1ed98d's files, the layout of f6a95c5's flow), in a separate checkout whose build folder
held copies of the final database, GDS and synthesized netlist. It took 81 minutes beside
the route-4 run. Verdict: SIGNOFF FAIL, 26 passed; slack, clocks and electrical failed,
each only because route-2's pending rows no longer had anything failing under them
("nothing fails under the pending row: remove the row"). Every judged item of those
groups passed. runs/signoff.csv is this run's record.

.. list-table::
   :header-rows: 1

   * - class
     - route-2 (sign-off)
     - route-3 (sign-off)
   * - setup, core paths
     - +10.6 ps
     - +26.7 ps at SS
   * - lane output setup
     - met
     - +8.7 ps SS, +3.3 ps TT, +1.2 ps FF (lane_data[0])
   * - hold
     - -18.9 ps at FF on 20 endpoints
     - +2.9 ps at FF (a scan input of the rate loop), +9.0 TT, +14.9 SS
   * - lane output hold
     - -12.5 ps at SS
     - +9.9 ps SS, +24.3 TT, +31.8 FF (lane_frame)
   * - removal and recovery
     - -8.0 ps at FF
     - removal +19.8 ps at FF (presetn), recovery +105.4 ps at SS
   * - slew
     - one pin at 323.4 ps
     - worst 293.4 ps at SS (limit 320)
   * - core_clk port skew
     - lane flops 73.9 ps ahead of the mean at SS
     - 27.6 ps at SS, 11.2 TT, 13.3 FF (limit 50), the four registers of
       [[timing.offset]] not held to the mean
   * - clock slew
     - met
     - 34.4 ps at TT (limit 60)
   * - DRC, LVS, IR drop
     - pass
     - pass (378 of 1,890 windows sampled), pass, pass
   * - power
     - 89.5 mW
     - 94.8 mW at TT

The flow's report after the ECO stage had shown hold at -8.1 ps on 7 memory inputs. That
report was made in the repair's session, which still held the memories' extra 30 ps of
hold uncertainty, so it judged them against 38 ps where the constraints ask 8 ps; the
stage now takes that margin off before its report. Sign-off's hold at those inputs
passed.

The lane outputs sit in their window with 1.2 ps of setup at FF and 9.9 ps of hold at SS,
the derates and the clock uncertainties included; the window leaves about 11 ps over the
corners, and the lanes are near its middle.

What was not run
================

The own layout targets stay as measured above: core_clk insertion at SS and skew at SS
and FF miss, so route-3 is not the release layout. Its clock misses go to run route-4.
