==========================================================
route-2: first full pass on the frozen RTL, whole sign-off
==========================================================

Every stage was rebuilt from the committed flow of 35a3ef4 with ``make finish`` (RTL
0ab7dd6, 4 threads) and then judged by a whole sign-off run,
``signoff run signoff/fujara_sfn.toml --record -v``, and the project's own checks
(``make scan-flush four-state-netlist layout-targets check_floorplan``). The flow took
3 hours 1 minute from the floorplan to the GDS, 2 hours 12 minutes of it in detailed
routing, and the sign-off run 4,983 s with a peak of 20.0 GB.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - floorplan and grid
     - 200 s
     - 3.2 GB
     - core 532.224 x 342.360 um, 2,008 taps, grid with seven-row M5 to M8 stacks
   * - placement
     - 597 s
     - 4.4 GB
     - core_clk setup -0.0 ps (one endpoint), ideal clocks
   * - scan
     - 46 s
     - 1.7 GB
     - 8 chains, 11,997 flops (1,599 to 1,600 on core_clk, 880 on mi_clk, 1,521 on pclk)
   * - clock tree and repair
     - 717 s
     - 3.0 GB
     - 20,971 hold buffers in three passes; flops at 384.5 to 510.5 ps (SS, estimated)
   * - global route and repair
     - 1,332 s
     - 4.2 GB
     - no overflow (7.4% of the tracks used, M7 unused), 47 slew buffers, 1,762 more hold
       buffers; core_clk setup +0.1 ps
   * - detailed route
     - 7,935 s
     - 41.0 GB
     - 0 violations after 18,506 in the first iteration; 833,427 um of wire, 963,555 vias
   * - finish and GDS
     - 76 s
     - 4.6 GB
     - 2,515,753 fill cells; DEF and database written before extraction

Sign-off
========

The verdict line was::

   SIGNOFF FAIL fujara_sfn (not signed off): 24 passed; failed: crossings, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run also wrote runs/signoff.csv (--record), against which later runs are compared.

Passed: lock, design, bench, coverage, mutants, gatesim (the bench on the synthesized
and the final netlist, 24 of 24), size, structure, equiv, rtl, placement, macros, grid,
drc, lvs, power, parasitics and corners. Not applicable: antenna (the kit has no
antenna rules), frozen, rebuilt, levels and faults (nothing listed). The failures by
class:

Setup and hold
   Setup passes in both modes at every corner. Hold and removal misses::

      fail hold/func/FF: -0.018859 ns, u_delay.bank[1].chan[2].macro_address[10]$_DFF_P_/QN
        to u_delay.bank[1].chan[2].u_sram.u_macro/addr_in[10]; 20 of 25337 endpoints miss
      fail output_hold/func/SS: -0.012502 ns, u_lane_tx.lane_data[0]$_SDFF_PN0_/QN to
        lane_data[0]; 3 of 307 endpoints miss
      fail removal/func/FF: -0.008044 ns, core_rst_n to u_reset_core_p.u_stage1/RESETN;
        2 of 20 endpoints miss

   The internal misses are memory inputs and a few flops of the pclk and mi_clk
   domains; the memory pins need about 50 ps of
   hold at every corner. The flow repairs hold last at global route, and detailed
   routing changed the wires after it: its own report after routing already showed
   core_clk hold at -21.3 ps on 25 endpoints. The removal miss is the core reset's first
   synchronizer stage, whose asynchronous clear arrives from the port with less delay
   than the clock. The lane output hold at SS is the lane data changing 12.5 ps too
   early for the hold side of the window against the falling fwd_clk edge, although
   at the pins the data leads fwd_clk by 43 to 47 ps, inside the +-60 ps budget.
   Fixes: an ECO stage on the routed database
   with hold repair at FF alone (memory pins, reset input) and a lane cluster whose
   fwd_clk delay is trimmed by the measured lead.

Slew and capacitance
   One pin over at SS (``_078291_/B``, 323.4 ps against 320 ps). The global-route
   repair of 35a3ef4 took the 52 misses of route-1 down to this one.

Clocks and port skew
   Clock-pin slew passes (37.6 ps at TT). Port skew fails::

      fail port_skew/func/SS/core_clk: 0.073894 ns (at most 0.05),
        u_lane_tx.lane_data[1]$_SDFF_PN0_/CLK at 0.3198, mean 0.3936; 3 of 582 port registers over
      fail port_skew/func/TT/core_clk: 0.052865 ns (at most 0.05)

   The tree stage aims the lane leaf 40 ps ahead of the mean (LANE_CLOCK_ADVANCE_PS) to
   bring fwd_clk toward its 420 ps limit, and the specification keeps the lane leaf at
   the mean. Either the advance goes, or the lane flops are listed as registers clocked
   apart for pin timing with the specification changed to match; this is open.

DRC and LVS
   The deck finds nothing in the 378 of 1,890 windows that the tool samples, so the grid
   change of 35a3ef4 removed the M6.W.2 and V7.M7.EN.1 markers of route-1. 106,415
   markers lie in 16 rules that stock blocks break too and are not judged. LVS passes
   (pins traced to the cells; the kit has no LVS deck).

Crossings
   One item failed::

      fail synchroniser/u_apb.u_config_cdc.request_toggle: u_apb.u_config_cdc.ack_toggle
        to u_apb.u_config_cdc.u_ack_sync.meta: logic between stage 1 and q takes u_apb.aligned

   The register bundle's pclk side stays in reset until ``u_apb.aligned`` is set by the
   first status copy after a reset, so that register gates the synchronizer's clear.
   The crossing entry now names it under gated_by with that reason, and
   ``signoff run ... --only lock,crossings`` passes with it.

Power and IR drop
   Power 89.5 mW at TT over the workload run: internal 78.5, switching 7.3, leakage
   3.3, clock 9.8 mW. The memories take 68.2 mW, of which 67.7 mW is the Liberty's own
   clock-pin power (2.82 mW a macro at every edge, whether or not it is accessed) and
   0.53 mW the configured estimate of 3 mW per access cycle at the measured rate of
   0.74%. With the Liberty's memory power left out, the estimate by that rule is
   21.3 + 0.5 = 21.9 mW. Static IR drop at the sign-off power passes: VDD 1.006%
   (7.0 mV), VSS 0.874% (6.1 mV), fed over the M9 pin shapes.

Project's own checks
====================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush (``make scan-flush``)
     - PASS: 8 chains, 11,997 flops, traced and flushed in 213 s
   * - four-state reset on the final netlist
     - PASS: every judged output known from 10 ns on
   * - floorplan check (placed database)
     - PASS, 28 rules
   * - memory access rate
     - PASS: 0.0074, 0.022 mW per memory (RTL workload run)
   * - layout targets
     - FAIL, see below

.. list-table::
   :header-rows: 1

   * - target
     - SS
     - FF
     - TT
     - limit
   * - core_clk skew (ps)
     - 148.0 (miss)
     - 76.8
     - 98.7 (miss)
     - 80
   * - core_clk insertion (ps)
     - 466.1 (miss)
     - 303.2
     - 357.9 (miss)
     - 350
   * - fwd_clk arrival at its pin (ps)
     - 478.5 (miss)
     - 309.1
     - 367.7
     - 420
   * - worst lane skew to fwd_clk (ps)
     - -46.8
     - -24.3
     - -32.1
     - +-60 at SS and FF
   * - lane to lane (ps)
     - 2.9
     - 1.3
     - 1.8
     - 40

Utilization 52.6% and SLVT share 1.7% (1,880 of 110,957 cells, fill and taps left out).

Diagnosis of the clock tree
===========================

The tree builder treats the 83 clock gates as macro sinks of their own tree and pads
their branches with chains of balancing buffers. The latest flop
(u_guard.word_symbol_start, behind the guard unit's word gate) sits behind two input
repair buffers (56 ps), two tree levels, eleven BUFx16f balancing buffers (about
230 ps), a leaf, the gate and two levels below it: 547 ps at SS in the tree stage's
estimate, 466 ps extracted. The plain register tree reaches 384 to 450 ps. A tree step
with ``-delay_buffer_derate 0`` gave the same arrivals to the picosecond, so the
chains do not come from that setting. The spread of leaf arrivals costs about 22,700
hold buffers on the scan shift paths, 20% of the cells.

Next fixes
==========

- Clock tree: the plan's designed trunk down the central strip with the gated
  branches built under their own gates (-clk_nets with every gate's net listed), the
  root at the strip rather than at the north pin, and the scan chains ordered by leaf,
  so that neighbouring flops share a clock buffer and need no hold buffer.
- Hold: an ECO stage on the routed database with hold repair at FF alone, for the
  memory inputs and the reset synchronizer's clear.
- Lanes: trim the fwd_clk delay so that the data's lead at SS is under 35 ps.
- Router: 41 GB and 2.2 hours; fewer hold buffers shrink both.
