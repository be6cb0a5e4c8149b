==============================
Fujara-SFN integration notes
==============================

At the chip's top level Fujara-SFN is a hard block of 536.544 x 346.680 um, placed with the
IFFT to its west, the next block of the frame builder's bus to its east and the
transmit I/O to its south. Four of them serve the exciter's 16 channels. The block
routes its signals on M2 to M7 and carries power on M8 and M9, and the top routes no
signal over it. The ports and their behavior are in `Interface <interface.html>`__,
and the budgets behind the figures below in the `Specification
<specification.html#budgets>`__.


Hand-off views
==============

Every view is written from the routed database, into ``build/fujara_sfn/handoff/``.
The flow ends at placement so far, so none of the views exists yet, and the make target
that writes them is still to come.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - The block's layout with the 24 macros merged in.
   * - LEF abstract
     - Outline, pins with their layers and positions, obstructions on M1 to M8, and the
       VDD and VSS straps on M9 as pins.
   * - Liberty
     - A timing model for SS and FF, each written in a session of its own and from
       constraints without a driving cell on the clock ports. The lane outputs have
       arcs from the rising edge of core_clk, and fwd_clk has its arc from the falling
       edge. From them the top reads each lane's skew to fwd_clk at the pins.
   * - Netlist
     - Verilog of the routed block, scan flops and chains included.
   * - SPEF
     - Extracted parasitics for each corner.
   * - SDC
     - ``fujara_sfn_func.sdc`` and ``fujara_sfn_shift.sdc``, one for each mode.
   * - Pin order
     - The order of the pins on each edge, as in the tables below.

Take the views from the same routed database. A top balanced to an earlier abstract
(for example one written after clock tree synthesis) sees a different clock latency
from the final block and can miss hold.


Pins
====

The exact coordinates are in the LEF abstract. Within a vector the bits run from bit 0
upward, from west to east on the north edge and from south to north on the west and
east edges.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Order
     - Position and layer
   * - North
     - pclk, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0],
       apb_pwdata[31:0], apb_prdata[31:0], apb_pready, apb_pslverr, core_rst_n,
       core_clk, pps_in, scan_en, scan_in[7:0], scan_out[7:0], mi_clk, mi_rst_n,
       mi_tvalid, mi_tready, mi_tlast, mi_tkeep[7:0], mi_tdata[63:0], from west to east
     - Over the central strip (133 um), core_clk near its center, on M5 and M7
   * - West
     - ifft_data[31:0], ifft_channel[1:0], ifft_symbol_start, ifft_superframe_start,
       ifft_superframe_idx[3:0], ifft_valid, ifft_ready[3:0], from south to north
     - Over the south row, ending just below the middle channel, on M6
   * - West
     - fb_in_data[255:0], fb_in_valid, from south to north
     - Over the north row, on M6
   * - East
     - fb_out_data[255:0], fb_out_valid, from south to north
     - Over the north row, each at the height of its fb_in pin, on M6
   * - South
     - lane_data[0], lane_data[1], fwd_clk, lane_frame, from west to east
     - Adjacent pins 1 um apart at the center of the south edge, on M5

Bus bit i sits at the same height on both edges, bit 0 lowest, in the order that both
neighbors use, and the bus needs no crossing at the top.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Clock
     - Source
     - Notes
   * - core_clk
     - Chip PLL, 1.0 GHz
     - Enters over the central strip. The block's insertion, at most 350 ps, is in the
       Liberty, and the top balances its tree to it.
   * - mi_clk
     - Network MAC, 156.25 MHz
     - Asynchronous to the other clocks
   * - pclk
     - APB clock, 100 MHz
     - Asynchronous to the other clocks
   * - fwd_clk
     - Output, core_clk divided by two on its falling edges
     - Forwarded with the lanes to the transmit I/O

All three input clocks run at 10 ns in shift mode. The block's constraints take 3% of
each period as setup uncertainty and 8 ps for hold. The PLL's jitter must fit inside
that share of core_clk's budget.


Lanes beyond the pins
=====================

At the block's pins each lane's data edge leads the fwd_clk edge by 500 ps, within 60
ps either way at SS and FF, and the lanes lie within 40 ps of each other. The top
receives these figures, and spends none of them. It must route lane_data[1:0],
lane_frame and fwd_clk to the transmit I/O as a matched group, with equal length, the
same layers and the same number of vias and buffers on all four, so that the skew at
the I/O stays what the block delivers. Any mismatch the top adds is its own to budget
against the receiver.

Define fwd_clk at the top as a generated clock on the block's fwd_clk pin, with
core_clk as its master, divided by two on the falling edges. The lanes are then timed
against it on both edges.


Reset sequencing
================

The three resets may be asserted at any time and in any order, and each must stay
asserted for at least 40 ns. They are asserted asynchronously and released through
synchronizers inside the block. The top therefore times only their release, as an
input of the reset's own clock with half a period of budget. During scan shift all
three must be held inactive (high).

A typical bring-up releases all three resets, programs the registers, waits for
STATUS[1] (the core's register copy is valid), sets CONTROL[8] to load the seconds and
waits for STATUS[0] (time valid) before it enables the channels. The limits on the time
base settings are in `Interface <interface.html#pps-edges>`__. The IFFT and the T2-MI
source may run from the start, because the block refuses or discards their data until
it can use it. An APB transfer that was under way during presetn completes after the
release with one wait state (`Interface <interface.html#registers>`__).


Scan
====

scan_en, scan_in[7:0] and scan_out[7:0] are on the north edge. Chains 0 to 5 are
clocked by core_clk, chain 6 by mi_clk and chain 7 by pclk. In shift mode every clock
runs at 10 ns, scan_en is 1, the resets are inactive, and the scan ports have 3 ns (30%
of the period) in and out. In functional mode scan_en must be held at 0. It also drives
SE of every clock gate, which lets the gated registers shift.


Power
=====

VDD and VSS are the M9 straps of the block's grid, which serve as its power pins.
Connect every one of them. The specification allows 3% of static IR drop on each rail
from the bumps to any cell, and the block and the top share it because their drops add.
The block is designed for at most 1% from its M9 pins to its cells and macros. The top
has 2% from its bumps to the block's M9 pins.


What the top must constrain
===========================

* core_clk at 1.0 GHz into the block's pin, balanced to the latency in the block's
  Liberty.
* fwd_clk as a generated clock on the block's pin, and the lane routes matched to the
  transmit I/O.
* The other side of each port budget, counted from the mean clock arrival at the
  block's registers. ifft_* have 450 ps outside the block in both directions, fb_in_*
  and fb_out_* have 500 ps, mi_t* 2.8 ns of 6.4 ns and apb_* 5 ns of 10 ns.
* Drivers at least as strong as BUFx2_ASAP7_75t_R on every input pin, and at most 5 fF
  on every output pin, or the block timed again with the real ones.
* pps_in as an asynchronous input with a bounded delay of its own and no hold check.
  The block bounds its part to 1 ns to the synchronizer.
* The resets' release against their own clocks, and their minimum length of 40 ns.
* scan_en at 0 in functional mode, and the shift mode's 3 ns on every scan port.
* The static IR drop within 2% up to the block's M9 pins.
