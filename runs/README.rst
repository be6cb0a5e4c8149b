====
Runs
====

Every run of the flow that decided something is listed here, failed ones too. The
figures are the flow's own reports at the stage reached (placement: slow corner, func
mode, ideal clocks, estimated wires). Hold figures before the clock tree are not
meaningful and are given only for completeness. Overflow and DRC counts start at global
and detailed routing. From route-1 on, timing figures come from the sign-off command,
one corner a session, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - RTL and flow before 0ab7dd6
     - global placement, aborted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,747 (synthesis)
     - `place-1 <place-1.rst>`__
   * - place-2
     - RTL and flow before 0ab7dd6
     - placement
     - +3.4
     - 0.0
     - -15.7
     - n/a
     - n/a
     - 11,480 (synthesis)
     - `place-2 <place-2.rst>`__
   * - place-3
     - RTL of 0ab7dd6 less the ready synchronizer, flow before 3a45932
     - placement
     - -36.8
     - -108.0
     - -15.7
     - n/a
     - n/a
     - 11,480 (synthesis)
     - `place-3 <place-3.rst>`__
   * - place-4
     - RTL 0ab7dd6, flow before 3a45932
     - placement
     - -5.2
     - -11.0
     - -15.6
     - n/a
     - n/a
     - 12,407 (synthesis)
     - `place-3 <place-3.rst>`__
   * - place-5
     - RTL 0ab7dd6, flow before 3a45932
     - placement
     - -105.0
     - -301.5
     - -15.7
     - n/a
     - n/a
     - 12,407 (synthesis)
     - `place-5 <place-5.rst>`__
   * - place-6
     - RTL 0ab7dd6, flow 3a45932
     - placement
     - +3.5
     - 0.0
     - -15.7
     - n/a
     - n/a
     - 16,316 (placed standard cells)
     - `place-5 <place-5.rst>`__
   * - place-7
     - RTL 0ab7dd6, flow of this commit
     - placement
     - -0.02
     - -0.02
     - -15.7
     - n/a
     - n/a
     - 16,510 (placed standard cells)
     - `place-7 <place-7.rst>`__
   * - place-8
     - RTL 0ab7dd6, flow of this commit
     - placement
     - +1.9
     - 0.0
     - -15.8
     - n/a
     - n/a
     - 14,930 (placed standard cells)
     - `place-8 <place-8.rst>`__
   * - cts-1
     - RTL 0ab7dd6, flow of place-4 and the back-end stages of this commit
     - global route
     - -55.5
     - -56.3
     - +17.5
     - 0
     - n/a
     - n/a
     - `cts-1 <cts-1.rst>`__
   * - route-1
     - RTL 0ab7dd6, flow of place-4, back-end stages of 3499c74 with the fill and supply changes of 35a3ef4
     - GDS, trial sign-off of layout, decks and timing
     - +24.5 (sign-off, SS)
     - 0.0
     - -15.0 (sign-off, SS); -11.5 (FF)
     - 0
     - 1,263 in 2 rules (sign-off deck)
     - 14,589 (sign-off)
     - `route-1 <route-1.rst>`__
   * - route-2
     - RTL 0ab7dd6, flow 35a3ef4
     - GDS, whole sign-off run and own checks
     - +10.6 (sign-off, worst corner)
     - 0.0
     - -18.9 (sign-off, FF)
     - 0
     - 0 (sign-off deck, 378 sampled windows)
     - 14,014 (sign-off)
     - `route-2 <route-2.rst>`__
   * - cts-2
     - RTL 0ab7dd6, flow of b9b6da6 and its working versions
     - clock tree stage, nine variants on route-2's placement
     - +0.6 (flow, SS, placement estimates)
     - 0.0
     - +5.0 (flow margin)
     - n/a
     - n/a
     - n/a
     - `cts-2 <cts-2.rst>`__
   * - route-3
     - RTL 0ab7dd6, flow a228a6e (ECO stage and finish f6a95c5)
     - GDS and a whole sign-off run (SIGNOFF FAIL on stale pending rows only); own
       clock targets missed
     - +26.7 (sign-off, SS)
     - 0.0
     - +2.9 (sign-off, FF)
     - 0
     - 0 (sign-off deck, 378 sampled windows)
     - 12,412 (sign-off)
     - `route-3 <route-3.rst>`__
   * - route-4
     - RTL 0ab7dd6, flow 86d1d33 (lane trim and finish bb4cfae)
     - GDS and a whole sign-off run: SIGNOFF PASS; own layout targets met at every
       corner
     - +8.1 (sign-off, SS; lane outputs +1.5 at FF)
     - 0.0
     - +2.2 (sign-off, FF; lane outputs +1.8 at SS)
     - 0
     - 0 (sign-off deck, 378 sampled windows)
     - 12,432 (sign-off)
     - `route-4 <route-4.rst>`__
   * - release-1.0
     - RTL 0ab7dd6, flow a4c0d85 (route-4's back end), ``make signoff`` from a fresh clone
     - release 1.0: GDS, views and a whole sign-off run with the release bars; SIGNOFF
       PASS on the same layout with its own views committed (a6f51e4); own layout
       targets met at every corner
     - +9.9 (sign-off, SS; lane outputs +1.3 at FF)
     - 0.0
     - +1.8 (sign-off, FF; lane outputs +2.0 at SS)
     - 0
     - 0 (sign-off deck, 378 sampled windows)
     - 12,432 (sign-off)
     - `release-1.0 <release-1.0.rst>`__
   * - repeat-1, repeat-2
     - RTL 0ab7dd6, flow of cf3b184, PYTHONHASHSEED 1 and 2, side by side from empty
       folders
     - detailed route (4 and 8 threads)
     - +28.1 (flow report after routing, slow)
     - 0.0
     - -13.5 (before the ECO stage)
     - 0
     - 0 (router)
     - n/a
     - `release-1.0.1 <release-1.0.1.rst>`__
   * - release-1.0.1
     - RTL 0ab7dd6, flow e449c6e, ``make signoff`` from a fresh clone; sign-off runs from
       9b446d1
     - first build of release 1.0.1: GDS, views, own checks; whole sign-off runs with the
       release bars and with ``--record`` on the same layout; 29 groups passed in each;
       the record failed on power against route-4's figures in the run with the bars, and
       the ``--record`` run passed; own layout targets met at every corner
     - +28.1 (sign-off, SS; lane outputs +1.4 at FF)
     - 0.0
     - +3.2 (sign-off, FF; lane outputs +2.6 at SS)
     - 0
     - 0 (sign-off deck, 378 sampled windows)
     - 12,559 (sign-off)
     - `release-1.0.1 <release-1.0.1.rst>`__
   * - route-5
     - RTL 20971b7 (resets on clock edges), frozen outline in the flow; ``make finish``
       from a clean clone of be80542, finish stage again from a811436; sign-off from
       9925566
     - GDS, views, own checks; the slack group of a first finish failed the lanes' shift
       mode hold (-5.2 ps, SS), and the trim that judges it passed; whole sign-off run
       with ``--record`` (SIGNOFF PASS, 29 groups); core_clk skew 100.7 ps at SS against 80 and
       the models' lane check (3.96 ps at SS against 3) failed
     - +30.6 (sign-off, SS; lane outputs +1.35 at FF)
     - 0.0
     - +2.0 (sign-off, FF; lane outputs +1.14 at SS, shift mode +1.35 at FF)
     - 0
     - 0 (sign-off deck, 378 sampled windows)
     - 12,435 (sign-off)
     - `route-5 <route-5.rst>`__
   * - cts-3
     - route-5's placement and flow, LANE_CLOCK_ADVANCE_PS = 10 on make's command line
     - ECO stage and lane trim; core_clk skew 74.5 ps at SS (route-5: 100.7); not signed
       off, no views
     - +22.4 (flow report after the ECO stage, slow)
     - 0.0
     - -3.3 (flow report, two corners in one session)
     - 0
     - 0 (router)
     - n/a
     - `cts-3 <cts-3.rst>`__
   * - route-6
     - route-5's RTL and flow with LANE_CLOCK_ADVANCE_PS = 10 (75992c4); cts-3's database,
       whose stage keys equal 75992c4's; views 04232c1, sign-off from 04232c1
     - GDS, views, own checks, whole sign-off run with ``--record`` (SIGNOFF PASS, 29
       groups); core_clk skew 74.5 ps at SS; models' lane check 0.56 ps; every own check
       run passed; a second build from an empty folder at 04232c1 equal byte for byte from
       the scan stage on (GDS, SPEF, models)
     - +22.4 (sign-off, SS; lane outputs +2.64 at FF)
     - 0.0
     - +1.43 (sign-off, FF; lane outputs +2.99 at SS)
     - 0
     - 0 (sign-off deck, 378 sampled windows)
     - 12,435 (sign-off)
     - `route-6 <route-6.rst>`__
   * - route-7
     - RTL 89421a2 (CONTROL request at the realignment edge kept), route-6's flow;
       built from an empty folder at 1634e0c
     - lane trim, stopped in the GDS stage; layout targets on the ECO database failed on
       core_clk insertion, 350.7 ps at SS against 350 (no pad ahead of the tree)
     - +21.6 (ECO stage report)
     - 0.0
     - +3.0 (ECO stage report)
     - 0
     - 0 (detailed route)
     - n/a
     - `route-7 <route-7.rst>`__
   * - route-8
     - RTL 89421a2, flow of 0a8f616 (a pad ahead of core_clk's tree to the nearest pad);
       route-7's folder from the lane cluster on; views a07f73d, sign-off from a07f73d
     - GDS, views, own checks, whole sign-off run with ``--record`` (SIGNOFF PASS, 29 groups);
       core_clk insertion 327.2 ps and skew 69.9 ps at SS; models' lane check 0.56 ps
     - +30.1 (sign-off, SS; lane outputs +3.29 at FF)
     - 0.0
     - +3.06 (sign-off, FF; lane outputs +4.29 at SS)
     - 0
     - 0 (sign-off deck, 378 sampled windows)
     - 12,683 (sign-off)
     - `route-8 <route-8.rst>`__

The layout picture in runs/images/placed.png is generated: flow/place_report.tcl writes it
for every placement, and it is scaled down for the README with
``convert 3_place.png -resize 640x -colors 64 PNG8:placed.png`` (ImageMagick).

runs/images/final.png is generated the same way from the finish stage's
reports/6_final.png (``convert 6_final.png -resize 800x -colors 64 PNG8:final.png``), from
run route-8. runs/signoff.csv is written by ``signoff run signoff/fujara_sfn.toml
--record``; route-8's record run wrote it (route-6's, route-5's, release-1.0.1's and
route-4's before it), and the sign-off command's record check compares later runs with
it.

runs/images/tree.png is generated by ``scripts/tree_picture.py --db 4_cts.odb --out
tree.png`` from run route-4's clock tree stage (release-1.0's tree stage gave the same
reports), and runs/route-4.tree.txt (route-3:
runs/route-3.tree.txt) is a copy of that stage's reports/4_cts.tree.txt, written by
flow/clock_tree.py.
