=====================================================
cts-3: a smaller lane lead on route-5's placement
=====================================================

route-5 misses core_clk's skew limit at SS, 100.7 ps against 80, and its early end is the
lane cluster's leaf, which arrives 37 ps earlier after routing than the tree stage's
estimate (runs/route-5.rst). cts-3 tests the fix that the record names: the same flow
and placement (route-5's 3_scan.odb, copied with its keys into a new build folder) built
again from the lane cluster stage with ``make finish LANE_CLOCK_ADVANCE_PS=10`` instead
of the committed 35 ps. The setting was given on make's command line and is not
committed, so the repository still rebuilds route-5.

The tree stage then put the lane leaf at 303.6 ps at SS on placement estimates (route-5:
274.5 ps), 0.1 ps off its aim, with the flops at 303.6 to 330.0 ps. Global routing had no
overflow, detailed routing no violation (1,654 s, 19.6 GB on 8 threads), and the ECO
stage added 301 cells and routed 600 nets (1,366 s, 23.4 GB). On the ECO stage's
database and parasitics, before the lane trim, ``scripts/layout_targets.py`` gave:

.. list-table::
   :header-rows: 1

   * - target
     - cts-3
     - route-5
   * - core_clk skew, SS, TT, FF (at most 80 ps)
     - 74.5, 55.5, 48.2 ps
     - 100.7, 75.6, 62.2 ps
   * - lane leaf, SS (earliest flop)
     - 264.7 ps
     - 237.9 ps
   * - core_clk insertion, SS
     - 339.2 ps
     - 338.6 ps
   * - fwd_clk at its pin, SS and FF (at most 420 ps)
     - 379.3 and 259.5 ps
     - 372.9 and 248.7 ps
   * - worst lane skew to fwd_clk, SS and FF
     - -29.4 and -10.6 ps
     - -34.3 and -12.9 ps

The leaf moved 26.8 ps later for the 25 ps taken off its aim, and the skew at SS now
meets its limit with 5.5 ps to spare. The routed leaf still arrives about 39 ps earlier
than the tree stage's estimate, so that error, not the aim, is what the next change to
the tree stage should remove. The lane trim, on that database, found the lanes'
shift-mode hold at +20.1 ps at SS and +16.4 ps at FF as routed (route-5: -5.3 and -0.1
ps), and chose only fwd_clk's delay buffer at R::

    lane_trim: chosen fwd_clk_delay15276 to BUFx2_ASAP7_75t_R: worst +2.64 ps (func SS setup +17.93
      hold +2.99, TT setup +7.42 hold +22.42, FF setup +2.64 hold +31.94; shift hold SS +20.09,
      TT +15.50, FF +16.35)

That keeps fwd_clk's inverter and output buffer at low VT, as in release-1.0.1, whose
models passed their lane check. The models of cts-3 were not written, so that check was
not run.

cts-3 was not taken to a sign-off run, its views were not written, and none of its
figures stand for the released layout. The next build sets LANE_CLOCK_ADVANCE_PS to 10
and is signed off whole.
