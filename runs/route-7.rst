==========================================================
route-7: the request mend, stopped on core_clk insertion
==========================================================

route-7 is the first layout of the RTL of 89421a2, which keeps a CONTROL request written
at the pclk edge at which the request bits realign after a reset. The flow, settings and
outline are route-6's. It was built with ``make finish`` from a clone of 1634e0c with an
empty build folder and an empty HOME, and stopped in the GDS stage once the layout
targets, read on the ECO stage's database, had failed.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid, placement, scan stitch
     - 104, 5, 267, 994 and 75 s
     - 83,835 cells from synthesis (route-6: 83,431); the same frozen outline
   * - lane cluster, clock trees, scan by leaf, repair
     - 62, 409, 79 and 164 s
     - 776 hold buffers (route-6: 629)
   * - global route and repair
     - 417 s
     - no overflow; 87 hold buffers
   * - detailed route, 8 threads
     - 2,238 s, 19.6 GB
     - 0 violations
   * - ECO stage, 8 threads
     - 1,522 s, 23.7 GB
     - 210 cells added, 420 nets routed, 0 violations; the stage's report gave +21.6 ps
       of setup and +3.0 ps of hold on core_clk
   * - lane trim
     - 685 s
     - chose fwd_clk's inverter and delay buffer at RVT, worst +1.09 ps

Cause
=====

``scripts/layout_targets.py`` on 5_eco.odb and its SPEF failed on core_clk insertion:
350.7 ps at SS against 350, at the queue entries of u_emission's channel 1, with 112
sinks above 345 ps. Skew (74.4 ps SS) and the lanes passed::

    core_clk skew        SS          74.4 ps  <= 80        PASS
    core_clk insertion   SS         350.7 ps  <= 350       FAIL
    fwd_clk arrival      SS         390.0 ps  <= 420       PASS
    lane_frame skew      SS         -25.4 ps  +/- 60       PASS

On placement estimates the tree stage reached 286.0 ps against a common arrival of 313.4
ps, 0.98 of a 28 ps pad. The pads ahead of the tree were counted by truncation, so none
was placed there, and every region's gate-level cells and branches were padded on their
own. The path to the latest sink runs through two such pads in series (22.5 ps for the
second), and after routing the whole tree sat about 10 ps later than route-6's (mean
sink arrival 317.2 against 307.4 ps at SS). In route-6 the tree was 31.7 ps early, got
one pad ahead of it and reached 339.2 ps.

Commit 0a8f616 counts the pads ahead of the tree to the nearest pad, as every other pad
of the balance is counted. run route-8 is the layout with it.

Not run on route-7: the lane report, the views, the sign-off and the other own checks.
