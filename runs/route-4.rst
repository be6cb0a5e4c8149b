======================================================================
route-4: clock chains apart, lighter far branches, the lanes trimmed
======================================================================

Run route-4 rebuilds the back end from the lane cluster on, from route-3's placed and
stitched database (RTL 0ab7dd6), with the flow of commit 86d1d33 up to the ECO stage and
of commit bb4cfae for the finish stage, which adds the lane trim. Every stage ran with
``make`` on 4 threads.

What route-3 left and what changed
==================================

Route-3's final layout missed core_clk insertion at SS (367.9 ps, limit 350) and skew at
SS and FF (80.1 and 86.2 ps, limit 80). The skew was the far south memory pairs and
pin-channel flops against the lane cluster, the earliest leaf; the insertion was the same
far sinks. The extracted paths to them (route-3's final database with its SPEF, SS alone)
showed three causes:

- The four chains that run down the strip from the north pin lay on neighbouring M7
  tracks. The first 130 um stage of the south-west chain carried 34.7 fF of wire
  (0.27 fF/um) against 23.3 fF (0.18 fF/um) on the next stage with one neighbour and
  0.15 fF/um for M7 alone, and took 91 ps against 46 ps on placement estimates. This
  coupling is what the estimates missed: route-3's far sinks came 20 to 23 ps later
  extracted than estimated, its strip tree nearly on time.
- A chain whose last inverter leaves the clock true still ended in a feed buffer that
  drove nothing but the memory pair's buffer (23 ps at SS), and each pin-channel group
  had a group buffer ahead of its gate-level cells (15 to 35 ps).
- The balance counted a pad buffer as 20 ps where it takes 28 ps at SS, so the two pads
  ahead of the strip's tree overshot the common arrival, and the gate-level cells already
  at their fastest ended at 345 ps against a target of 335 ps.

The tree stage (flow/clock_tree.py) now keeps the four chains' vertical runs 5 and 10 um
apart (CLOCK_CHAIN_APART_UM), lets branches hang directly on a true chain end, hangs a
group's gate-level cells on its branch and balances them one by one, counts a pad at
28 ps (CLOCK_PAD_PS) and aims the lane leaf 35 ps ahead of the common arrival (was 70).
One setting, CLOCK_ROUTE_MIN_LAYER (M6), now names the clocks' lowest layer at every stage.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - lane cluster and reset synchronizers
     - 49 s
     - 1.9 GB
     - as in route-3
   * - clock trees
     - 327 s
     - 2.4 GB
     - common arrival 313.5 ps, set by the south-east memory pair (route-3: 335.0 ps);
       core_clk 274.6 to 322.1 ps at SS and 201.3 to 244.6 ps at FF on placement
       estimates (route-3: 276.1 to 345.1 ps at SS)
   * - scan chains by clock leaf
     - 72 s
     - 1.7 GB
     - 128 to 151 leaf changes a core chain; every chain ends on a flop that the
       resets clear
   * - setup and hold repair
     - 148 s
     - 2.6 GB
     - 619 hold buffers (route-3: 546); setup -0.0 ps, hold +4.0 ps at the flow's margins
   * - global route and repair
     - 274 s
     - 3.7 GB
     - no overflow, 7.1% of the tracks; 95 hold buffers and 44 from the slew and setup
       repairs; setup +0.8 ps, hold +5.0 ps
   * - detailed route
     - 2,945 s
     - 19.0 GB
     - 0 violations
   * - ECO stage
     - 3,059 s
     - 22.9 GB
     - 182 hold endpoints, 175 hold buffers, 1 slew buffer, 1 delay cell; every net
       routed again, 0 violations
   * - lane trim
     - 318 s
     - 1.7 GB
     - inverter L, delay buffer R, output buffer L on fwd_clk's path (below)
   * - finish and GDS
     - 61 s and 30 s
     - 4.7 GB
     - chain trace passed

Routed database, before the ECO stage
=====================================

The flow's timing after detailed routing, both corners loaded: core_clk setup +16.0 ps,
hold -13.3 ps on 95 endpoints. ``scripts/layout_targets.py`` on ``5_route.odb`` with its
SPEF, one corner a session:

.. list-table::
   :header-rows: 1

   * - target
     - SS
     - TT
     - FF
     - route-3 at this stage (SS, TT, FF)
   * - core_clk skew
     - 68.7 ps
     - 46.0 ps
     - 48.2 ps
     - 78.3, 75.1, 86.5 ps
   * - core_clk insertion
     - 325.2 ps
     - 259.2 ps
     - 237.6 ps
     - 367.6, 317.2, 296.6 ps
   * - fwd_clk at its pin
     - 363.5 ps
     - 290.1 ps
     - 254.4 ps
     - 402.3, 327.5, 290.9 ps
   * - worst lane skew to fwd_clk
     - -22.3 ps
     - -11.8 ps
     - -7.3 ps
     - -28.1, -17.5, -12.3 ps

The far sinks now arrive within 3 ps of their estimates (322.1 estimated, 325.2
extracted at SS), so the chains' coupling was the whole of route-3's gap. The earliest
register is the lane cluster at 256.5 ps at SS, the latest a strip flop of the Farrow
interpolator.

The lanes moved 6 ps toward the setup edge of their window. Timed as sign-off times them
(one corner a session, the SDC's derates kept), output setup read -2.7 ps at FF and
-0.9 ps at TT with 16.2 ps of output hold at SS; route-3's sign-off run had +1.2 ps at FF
and +9.9 ps at SS. The lane flops launch on core_clk's rising edge and the fwd_clk divider
on its falling edge, from one leaf, and the falling edge at that leaf now arrives 44 ps
ahead of the rising one at FF: the chain stages that drive long wires rise more slowly
than they fall.

Lane trim
=========

The finish stage now starts with flow/lane_trim.py. It times each cell of fwd_clk's path
alone at each slower threshold flavour of the same footprint (no wire changes), one
corner a session with the derates, predicts the combinations from those single effects,
times the best three as they are and keeps the best. Its report is
``reports/6_lane_trim.txt``. On the ECO stage's database:

.. list-table::
   :header-rows: 1

   * - candidate
     - worst lane slack
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - as routed
     - -2.43 ps
     - +5.22, +16.03
     - -0.64, +29.83
     - -2.43, +36.71
   * - chosen: inverter INVx2 SL to L, delay buffer BUFx2 L to R, output buffer BUFx4
       SL to L (predicted +1.53 ps)
     - +1.51 ps
     - +16.71, +1.81
     - +6.65, +22.60
     - +1.51, +32.89

A slower flavour delays fwd_clk about three times as much at SS as at FF, so the window
that the trim can share between FF setup and SS hold is about 3 ps here. The divider flop
alone at L gave +1.52 ps at FF but -0.29 ps of hold at SS.

Final layout
============

The final layout holds 88,985 cells without fill and taps, 891 of them hold or ECO delay
cells. ``make layout-targets`` (commit bb4cfae):

.. list-table::
   :header-rows: 1

   * - target
     - SS
     - TT
     - FF
     - limit
     - route-3 (SS, TT, FF)
   * - core_clk skew
     - 70.2 ps
     - 46.9 ps
     - 46.3 ps
     - 80 ps
     - 80.1, 74.7, 86.2 ps
   * - core_clk insertion
     - 326.7 ps
     - 260.0 ps
     - 236.9 ps
     - 350 ps
     - 367.9, 317.3, 296.7 ps
   * - fwd_clk at its pin
     - 377.2 ps
     - 296.9 ps
     - 257.8 ps
     - 420 ps
     - 401.1, 326.2, 289.6 ps
   * - worst lane skew to fwd_clk
     - -36.0 ps
     - -19.0 ps
     - -11.2 ps
     - +-60 ps at SS and FF
     - -28.4, -17.9, -12.7 ps
   * - lane to lane
     - 2.6 ps
     - 1.7 ps
     - 1.2 ps
     - 40 ps
     - 2.6, 1.7, 1.2 ps

Utilization 51.7%, SLVT share 2.4% (2,100 of 88,985). Every layout target passes at
every corner.

The other own checks on the final layout, each through its make target:

- ``make scan-flush``: PASS, 8 chains, 11,997 flops.
- ``make four-state-netlist``: PASS, scan_out judged.
- ``make check_floorplan``: PASS.
- ``make pin-order RUN=route-4 COMMIT=bb4cfae``: PASS (handoff/pin_order.txt).
- ``make lane-report RUN=route-4 COMMIT=bb4cfae``: PASS, worst lane -36.0 ps at SS and
  -11.2 ps at FF, lane to lane 2.6 and 1.2 ps (handoff/lane_skew.txt).
- ``make views RUN=route-4 COMMIT=bb4cfae``: the views were written (handoff_views PASS),
  and ``scripts/check_lane_model.py`` then FAILED: the Liberty models' lane skew differs
  from the lane report by up to 3.52 ps at SS (0.52 ps at FF) against its tolerance of
  3 ps (route-3: 2.24 ps). A probe timed the lanes from a copy of the functional SDC
  without its set_driving_cell line, the condition under which the models are written,
  and check_lane_model then found them within 1.82 ps. The miss stays listed in
  signoff/pending.
- ``make latency RUN=route-4 COMMIT=bb4cfae``: PASS, 19 cycles in all 336 cases on the RTL
  and on this netlist (runs/latency.rst).

Whole sign-off run
==================

``signoff run signoff/fujara_sfn.toml --record -j 6`` on the final layout with commit
df36871's files (the views of c7cfb3b committed): **SIGNOFF PASS**, 29 groups passed;
frozen, antenna, levels, faults and record not applicable. It took 81 minutes beside
the latency sweep. runs/signoff.csv is its record and runs/route-4.signoff.txt its
verdict lines.

.. list-table::
   :header-rows: 1

   * - class
     - route-3 (sign-off)
     - route-4 (sign-off)
   * - setup, core paths
     - +26.7 ps at SS
     - +8.1 ps at SS (u_emission.phase to a memory address flop of bank 3)
   * - lane output setup
     - +8.7 SS, +3.3 TT, +1.2 FF
     - +16.7 SS, +6.7 TT, +1.5 FF
   * - hold
     - +2.9 ps at FF, +9.0 TT, +14.9 SS
     - +2.2 ps at FF (mi_tdata[41] into the parser), +8.4 TT, +11.3 SS
   * - lane output hold
     - +9.9 SS, +24.3 TT, +31.8 FF
     - +1.8 SS, +22.6 TT, +32.9 FF
   * - removal and recovery
     - removal +19.8 ps at FF, recovery +105.4 ps at SS
     - removal +19.8 ps at FF, recovery +62.1 ps at SS
   * - slew and capacitance
     - worst 293.4 ps at SS (limit 320)
     - worst 286.7 ps at SS; 15.3 fF at FF (limit 23.0)
   * - core_clk port skew
     - 27.6 ps at SS (limit 50)
     - 45.8 ps at SS (u_reset_ready.u_stage1 early), 34.9 TT, 27.9 FF
   * - clock slew
     - 34.4 ps at TT (limit 60)
     - 34.2 ps at TT
   * - IR drop
     - VDD 1.65%, VSS 2.23%
     - VDD 1.31%, VSS 1.72% (limit 3%), worst beside core_clk_chain_1, an inverter of
       the north-west chain at (102.8, 339.4) um
   * - DRC, LVS, routing
     - pass (378 windows sampled)
     - pass (378 windows sampled), pass, 0 violations
   * - power
     - 94.8 mW at TT
     - 96.0 mW at TT
   * - bench, gate simulation, coverage, mutants, equivalence, crossings
     - pass
     - pass (coverage 99.6% lines, 97.4% branches; mutants 96.7% and 95%)

The lane outputs keep +1.5 ps of setup at FF and +1.8 ps of hold at SS, as the lane trim
predicted (+1.51 and +1.81 ps). The core_clk port skew rose from 27.6 to 45.8 ps at SS: the
earliest port register is now the ready synchronizer's first stage, which the flow moves
near core_rst_n's pin, 45.8 ps ahead of the mean; its branch was not examined further.
It is within the limit of 50 ps. The IR drop is within the
limit of 3% and over the 1% that the specification designs the block for.

Classes of route-2's list
=========================

.. list-table::
   :header-rows: 1

   * - class
     - route-2
     - route-3
     - route-4
     - cause and fix
   * - core_clk skew
     - 148.0 ps SS, 98.7 TT, 76.8 FF
     - 80.1, 74.7, 86.2
     - 70.2, 46.9, 46.3
     - stock tree's padded gate subtrees (T1), then chain coupling and extra far
       stages (T10): designed tree, chains apart
   * - core_clk insertion
     - 466.1 ps SS, 357.9 TT
     - 367.9, 317.3
     - 326.7, 260.0
     - as above
   * - fwd_clk at its pin
     - 478.5 ps SS
     - 401.1
     - 377.2
     - lane leaf ahead of the mean (T3), SLVT cluster (T4)
   * - core_clk port skew
     - lane flops 73.9 ps SS
     - 27.6
     - 45.8
     - lane registers listed under [[timing.offset]] (T3)
   * - hold
     - -18.9 ps FF, 20 endpoints
     - +2.9
     - +2.2
     - HB cells, scan order by leaf, memory margin, ECO stage (T2, T5)
   * - lane output hold
     - -12.5 ps SS
     - +9.9
     - +1.8
     - SLVT cluster (T4), lane trim (T11)
   * - removal
     - -8.0 ps FF
     - +19.8
     - +19.8
     - reset synchronizer moved to its pin's reach, ECO delay cells (T5)
   * - slew
     - one pin at 323.4 ps
     - 293.4
     - 286.7
     - ECO slew repair
   * - hold buffers
     - about 22,700
     - 896 cells named hold
     - 891 hold and ECO delay cells
     - T2

Release bars, a probe
=====================

``signoff run signoff/fujara_sfn.toml --release -j 6 --out`` a separate folder, on the
same layout and files (commit 389193a), without ``--record``: **SIGNOFF PASS**, 30
groups passed, the record check comparing all 20 figures with runs/signoff.csv. It took
88 minutes beside a CI run. This is not the release: release 1.0 is made from a clean
checkout with ``make signoff``, whose run then replaces these figures.
