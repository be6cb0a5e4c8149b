=======================================================
route-1: first routed layout and first sign-off reading
=======================================================

The database of cts-1 (placed in place-4, before the tie-cell and clock-gate changes of
place-7 and place-8) was taken on through global route, detailed route, fill and GDS
with the back-end stages of commit 3499c74 plus the working changes that 35a3ef4
commits (fill in all three threshold flavours, the delay buffer tied to the supplies
before it is marked dont_touch). Its netlist is older than the RTL's current synthesis,
so the run was judged with a run-time copy of the sign-off configuration that pointed at
this layout and ran only the layout, decks and timing groups
(``signoff run ... --only layout,decks,timing``). Equivalence, gate-level simulation,
power and the checks that compare the layout with today's netlist were not made on it.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - stage
     - time (4 threads)
     - peak memory
     - result
   * - clock tree and repair
     - 689 s
     - 2.9 GB
     - about 14,500 hold buffers in three passes
   * - global route
     - 700 s
     - 4.2 GB
     - no overflow
   * - detailed route
     - 8,329 s
     - 42.2 GB
     - 0 violations after 5 iterations, 886,301 um of wire, about 1.03 million vias
   * - finish and GDS
     - 91 s
     - 4.7 GB
     - 2,570,804 fill cells

The detailed router's memory rose from 3.4 GB to 33 GB within the first fifth of its
first iteration and stayed near 40 GB. A second routing run of the place-8 database,
started while the trial sign-off run below used 9 to 20 GB, was stopped by the kernel
for lack of memory at 10%. On this 47 GB machine the router must run alone.

Sign-off reading (layout, decks and timing groups)
==================================================

The run took 4,409 s with a peak of 19.6 GB. Its verdict line was::

   SIGNOFF FAIL fujara_sfn (not signed off): 8 passed; failed: grid, power, ir, drc,
   parasitics, slack, clocks, electrical; not applicable: antenna

Passed: placement, macros, corners, lvs (traced pins, no devices: the kit has no LVS
deck), constrained, sdc, exceptions and routing (0 router violations). The failures by
class:

Setup and hold
   Setup passes at every corner in both modes (func +24.5 ps at SS, +19.6 ps at FF).
   Hold misses::

      fail hold/func/FF: -0.011521 ns, u_delay.bank[3].chan[2].macro_address[9]$_DFF_P_/QN
        to u_delay.bank[3].chan[1].macro_address[0]$_DFF_P_/SI; 18 of 25302 endpoints miss
      fail output_hold/func/SS: -0.01495 ns, u_lane_tx.lane_data[0]$_SDFF_PN0_/QN to
        lane_data[0]; 3 of 307 endpoints miss

   The internal misses are scan shift paths (QN to SI) between flops on leaves that
   differ by about 90 ps; the flow's hold repair, with both corners in one session,
   reported them met. The lane output hold at SS is the lane cluster's data arriving
   15 ps early against the falling fwd_clk edge.

Slew and capacitance
   52 signal pins over the 320 ps slew limit at SS (worst 423 ps on ``_145083_/C``),
   on nets that grew in routing after the last repair_design at the clock tree. Fix:
   repair_design on the global routes ahead of timing repair (commit 35a3ef4).

Clocks and port skew
   Nine clock pins on one leaf of the u_delay input gate reach 87 ps of slew at TT
   (limit 60 ps on ASAP7). Skew at the port registers passes (38.6 ps). Parasitics
   fail on 13 clock nets (``memory_clock_0`` to ``_11`` and ``lane_clock``), whose
   end buffers carried their net's name, so the SPEF reader dropped part of each
   net. Fix: nets named apart from their buffers (commit 35a3ef4).

DRC
   Two rules that stock blocks do not break::

      fail rule/M6.W.2: 795 of 'Max. vertical width of M6 : 640nm'
      fail rule/V7.M7.EN.1: 468 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

   Both lie on the grid's M5 to M8 via stacks. Under a 1.6 um M8 strap the stack's M6
   pad is 1.54 um tall, and its V7 array has 21 rows against 20 in the V6 array below,
   so the end cut has no M7 enclosure. A trial grid with the stacks capped at seven
   rows removed M6.W.2 in an 18 x 18 um window of the deck; the V7 rule could not be
   shown in that window. Fix: ``-max_rows 7 -max_columns 7`` on the M5 to M8 connection
   (commit 35a3ef4), to be confirmed by the next whole run. 124,285 markers in 14 rules
   that stock blocks break too are not judged by the tool.

Grid
   ``fwd_clk_delay16839`` had no supply connection, because global_connect skips a
   dont_touch instance. Fix: global_connect before the cluster is marked (35a3ef4).

Power and IR drop
   Not measured: the tool's Yosys read of the final netlist stopped on the 13 cells
   that share a name with a net. Fixed with the net names above.

Antennas
   Not applicable: the kit has no antenna rules.

Project's own checks on this layout
===================================

Measured with scripts/layout_targets.py on the routed database and the flow's SPEF (one
corner a session, nominal delays):

.. list-table::
   :header-rows: 1

   * - target
     - SS
     - FF
     - TT
     - limit
   * - core_clk skew (ps)
     - 95.5 (miss)
     - 76.6
     - 79.2
     - 80
   * - core_clk insertion (ps)
     - 365.2 (miss)
     - 261.9
     - 292.9
     - 350
   * - fwd_clk arrival at its pin (ps)
     - 442.1 (miss)
     - 302.3
     - 350.7
     - 420
   * - worst lane skew to fwd_clk (ps)
     - -49.1
     - -34.7
     - -40.2
     - +-60 at SS and FF
   * - lane to lane (ps)
     - 1.8
     - 0.8
     - 1.1
     - 40

Utilization 52.3%, SLVT share 1.5% (1,671 of 114,473 cells, taps and fill excluded).
scripts/scan_flush.py passed all eight chains (11,996 flops) on this netlist in about
200 s, and failed chain 3 with ``--break 3``; the four-state check of the netlist passed.

Next fixes
==========

The four fixes named above went into the next run (route-2, on the place-8 database).
Still open after them: core_clk skew and insertion at SS, and fwd_clk's arrival at SS,
which follow from the tree's depth behind the clock gates; the 14,500 hold buffers that
the tree's skew costs on the scan paths; and the router's memory.
