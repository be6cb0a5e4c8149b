=====================================================
cts-2: designing the clock tree at the tree stage
=====================================================

The stock tree builder of route-2 padded the clock gates' subtrees with up to eleven
balancing buffers and reached 466 ps at SS with 148 ps of skew (runs/route-2.rst). The
tree is now built by ``flow/clock_tree.py``. Its variants were judged at the tree stage
on route-2's placed and stitched database (``3_scan.odb``, RTL 0ab7dd6), one variant a
run of about five minutes on 4 threads and under 3 GB, with core_clk's arrivals at the
flops and memory pins timed at SS on placement estimates. Each step below names what was
read in the paths and what changed next. No variant was routed except the last, which
is run route-3.

.. list-table::
   :header-rows: 1
   :widths: 6 48 22 24

   * - Step
     - Variant
     - core_clk at SS
     - Cause read from the paths
   * - 1
     - Binary H-tree over the bounding box of the strip's sinks (64 regions of 39 x
       21 um), BUFx16f nodes, M5 wire values, branches to the other sinks re-fed from a
       new tap every round
     - 302 to 511 ps
     - Twelve stages to a flop, each 21 to 48 ps even lightly loaded; the box reached
       the south edge because of a few outliers; branches oscillated between taps
   * - 2
     - Quad tree over the box of the inner 98% of the strip's sinks (16 regions),
       branches routed through the middle channel
     - 145 to 432 ps before balancing
     - North memory pairs reached through the middle channel and back up, 340 um of
       detour
   * - 3
     - Branches as L-routes from the trunk taps, M6 wire values (the tree is routed on
       M5 to M7), pads of buffers and ladders of cell sizes for balance
     - 302 to 352 ps
     - One trunk tap fed 22 branches (93 fF) and slowed them all
   * - 4
     - Spines with a tap at every pin channel along both edges
     - 166 to 516 ps before balancing
     - A repeater midway on every 90 um link: too many stages
   * - 5
     - One chain of BUFx24 every 130 um toward each corner, branches on the chain
     - up to 429 ps before balancing
     - Chain stages of 53 to 87 ps, loaded by the branches on them
   * - 6
     - Chains of INVx13 with a feed buffer at each stage for the branches
     - up to 407 ps before balancing
     - First stage 88 ps from the root's load and slew; pin-channel groups in the
       middle of the channels 400 ps away
   * - 7
     - First chain stage 10 um from the root, and two more chains along the middle
       channel
     - 306.8 to 345.1 ps
     - Balanced within the ladders' steps
   * - 8
     - The timing repair after variant 7 showed -231 ps of setup: 18 clock gates sit
       behind another gate and had been taken for flops, leaving 100 flops on one
       ICGx1_R (683 ps). Nested gates are now cloned in pairs and fed from a tap of
       their own two levels up.
     - 306.8 to 345.1 ps
     - Nested groups feeding from the parent node loaded it with 42 cells (137 fF);
       the tap of their own fixed that
   * - 9
     - The lane leaf aimed 70 ps ahead held the whole tree back, because the common
       arrival took the lanes' earliest plus the advance. The lanes no longer set it.
     - 276.1 (lane leaf) and 306.8 to 345.1 ps
     - The lane leaf can be no earlier than 276 ps on its chain

Hold repair after the tree, in the same stage, first inserted 8,611 HB4 cells, 8,102 of
them on scan inputs: the 20 ps margin of route-2 exceeds what a shift path with no skew
has between clock-to-output and the SI pin's hold time. The general margin is now 5 ps,
and the memories' clock pins get 30 ps more through a pin clock uncertainty in the flow
scripts only. The same stage then inserted 546 hold buffers, against 20,971 in route-2.

Two more faults came out of the repair's reports and were fixed before routing:

- The lane outputs' -154 ps setup and -134 ps hold are not real. With both corners in one
  session the generated clock's latency mixes them; timed as data from the falling edge,
  the lanes lead fwd_clk by 22.6 ps at SS and 9.9 ps at FF. The global route and ECO
  repairs leave the lane outputs out, so that they add no cell to those paths.
- core_rst_n to the ready synchronizer at the west end of the middle channel missed
  recovery by 37.7 ps at SS: the balanced tree no longer delays that flop's clock as the
  stock tree did. The flow now moves a reset synchronizer that lies more than 250 um from
  its pin along the reset's route to within 250 um, and takes out the placement's
  buffers on the old route. Setup at the tree stage is then met (+0.6 ps).

The tree of the run that went on to routing (route-3) is drawn below: chains in red,
feed buffers in orange, the strip's tree and pads in yellow, branches and memory pair
buffers in magenta, the gate level in green. It is drawn by ``scripts/tree_picture.py``
from ``4_cts.odb``.

.. image:: images/tree.png

Its table of arrivals per gate-level cell and group is runs/route-3.tree.txt, copied
from ``reports/4_cts.tree.txt`` of that run's build.
