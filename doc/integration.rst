==============================
Fujara-SFN integration notes
==============================

At the chip's top level Fujara-SFN is a hard block of 536.544 x 346.680 um, placed with the
IFFT to its west, the next block of the frame builder's bus to its east and the
transmit I/O to its south. Four of them serve the exciter's 16 channels. The block
routes its signals on M2 to M7 and carries power on M8 and M9, so the top routes no
signal over it. The ports and their behavior are in `Interface <interface.html>`__,
and the budgets behind the figures below in the `Specification
<specification.html#budgets>`__.

Measured figures come from run route-8 (runs/route-8.rst) and from the whole sign-off
run on its layout, unless a figure names another run. The hand-off views in ``handoff/``
are that run's.


Hand-off views
==============

Every view is written from the final layout by its make target into
``build/fujara_sfn/handoff/``. The LEF abstract, the Liberty models, the SDCs, the lane
report and the pin order are also kept in ``handoff/``, whose README gives each view's
size and the run that made it. Netlist, SPEF and GDS are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - View
     - Make target
     - Contents
   * - GDS
     - ``make views``
     - The block's layout. The kit's fakeram7_2048x39 has no layout, so the 24 macros are
       references to an empty cell, and the macro's own GDS must be merged at the top.
   * - LEF abstract
     - ``make views``
     - Outline, signal pins with their layers and shapes, obstructions on M1 to M8 over
       the whole outline, and the VDD and VSS straps on M9 as pins
   * - Liberty
     - ``make views``
     - A timing model for SS, TT and FF, each written in a session of its own and from
       constraints without a driving cell. The lane outputs have arcs from the rising
       edge of core_clk, fwd_clk has its arc from the falling edge, and the clock ports
       carry their latency.
   * - SDC
     - ``make views``
     - One for each mode, ``fujara_sfn_func.sdc`` and ``fujara_sfn_shift.sdc``, with the
       clock arrivals that the block's budgets count from written out for each corner
   * - Netlist
     - ``make views``
     - Verilog of the routed block, with the scan flops and chains
   * - SPEF
     - ``make views``
     - Extracted parasitics of the routed block, one file for every corner, since the kit
       has one set of extraction rules
   * - Lane report
     - ``make lane-report``
     - Each lane's skew to fwd_clk at the pins, from extracted parasitics at SS and FF
   * - Pin order
     - ``make pin-order``
     - Every pin by edge and in order along it, with its layer, center, shape and
       direction, and the check of the bus, IFFT and lane order (Pins)

``make pin-order`` needs the run's name and commit, which it writes into the view, for
example ``make pin-order RUN=route-2 COMMIT=7736be0``. It reads ``6_final.odb`` of the
build (``PIN_ORDER_DB`` selects another database) and fails, writing nothing, if a pin
has no shape on an edge, if two pins overlap, or if the bus, IFFT or lane order is
broken. On route-2 it runs in about 7 s and 1.6 GB.

Take every view from the same routed database. A top balanced to an earlier abstract
(for example one written after clock tree synthesis) sees a different clock latency
from the final block and can miss hold.


Pins
====

``handoff/pin_order.txt`` gives every pin with its coordinates. The table summarizes it
for route-2. Within a vector the bits run from bit 0 upward, from west to east on the
north and south edges and from south to north on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 10 56 34

   * - Edge
     - Order
     - Position (um) and layer
   * - North
     - mi_clk, mi_rst_n, mi_tdata, mi_tkeep, mi_tlast, mi_tready, mi_tvalid
     - x 206.844 to 258.060, M5
   * - North
     - core_clk, core_rst_n, pps_in
     - x 261.420 to 262.764, M5
   * - North
     - scan_en, scan_in, scan_out
     - x 266.124 to 276.924, M5
   * - North
     - pclk, presetn, apb_paddr, apb_penable, apb_prdata, apb_pready, apb_psel,
       apb_pslverr, apb_pwdata, apb_pwrite
     - x 280.332 to 335.676, M5
   * - West
     - ifft_channel, ifft_data, ifft_ready, ifft_superframe_idx, ifft_superframe_start,
       ifft_symbol_start, ifft_valid
     - y 159.312 to 187.472 at a pitch of 0.64, around the middle channel, M6
   * - West
     - fb_in_data, fb_in_valid
     - y 208.464 to 339.536 at a pitch of 0.512, over the north row, M6
   * - East
     - fb_out_data, fb_out_valid
     - The heights of fb_in_data and fb_in_valid, M6
   * - South
     - lane_data[0], lane_data[1], fwd_clk, lane_frame
     - x 267.516 to 269.532 at a pitch of 0.672, M5

The north pins are spaced 0.672 um apart, with a gap between the groups. Every pin shape
reaches 0.48 um (M5) or 0.64 um (M6) into the die.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Clock
     - Source
     - Notes
   * - core_clk
     - Chip PLL, 1.0 GHz
     - Enters at its north pin (x 261.420 um) over the central strip
   * - mi_clk
     - Network MAC, 156.25 MHz
     - Asynchronous to the other clocks
   * - pclk
     - APB clock, 100 MHz
     - Asynchronous to the other clocks
   * - fwd_clk
     - Output, core_clk divided by two on its falling edges
     - Forwarded with the lanes to the transmit I/O

Feed core_clk straight to its pin and balance the top's tree to the block's latency in
its Liberty. The block's constraints take 3% of each period as setup uncertainty and
8 ps for hold, and the PLL's jitter must fit inside that share of core_clk's budget.
All three input clocks run at 10 ns in shift mode.

The table gives the clock arrivals of route-8's final layout (nominal delays, one corner
a session), each from the clock's own pin: core_clk's from ``make layout-targets``, and
the register arrivals, early and late, that the hand-off SDC writes out for each clock
(``make views``). The port budgets count from the registers' arrival, and the
specification limits core_clk's insertion to 350 ps and its skew to 80 ps, and route-8
meets both at every corner. The skew's early end is the lane cluster, whose only outputs
are the lanes, timed against fwd_clk.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - core_clk, latest arrival, the insertion
     - 327.2
     - 261.3
     - 230.9
   * - core_clk skew over flops and macro clock pins
     - 69.9
     - 47.8
     - 37.4
   * - core_clk, register arrivals in the hand-off SDC (early, late)
     - 268.7, 317.1
     - 215.8, 252.8
     - 188.0, 221.8
   * - fwd_clk at its pin, after the falling core_clk edge
     - 375.8
     - 294.7
     - 255.3
   * - mi_clk, register arrivals in the hand-off SDC (early, late)
     - 163.9, 193.2
     - 128.9, 150.5
     - 111.1, 127.6
   * - pclk, register arrivals in the hand-off SDC (early, late)
     - 172.1, 200.3
     - 135.1, 157.5
     - 117.1, 134.1

Define fwd_clk at the top as a generated clock on the block's fwd_clk pin, with
core_clk's pin as its master, divided by two on the falling edges (``-edges {2 4 6}``).
The lanes are then timed against it on both edges.


Frame builder bus
=================

The bus enters on the west edge and leaves on the east edge through two flop stages on
core_clk. The first stage stands at the west edge of the central strip and the second
at its east edge, each flop at the height of its bit, so no segment inside the block is
longer than 186 um. fb_out_data and fb_out_valid in cycle t + 2 equal fb_in_data and
fb_in_valid in cycle t.

fb_in_data[i] and fb_out_data[i] sit at the same height, bit 0 lowest and the valid bit
above bit 255, which is the bit order that both neighbors use. Abutting blocks therefore
connect bit for bit with straight routes and no crossing at the top. The pin order
view checks this on every run.

Each side has 500 ps outside the block, counted from the mean clock arrival at the
block's registers. Only the two valid flops are reset, synchronously by the core reset.
The edges at which fb_out_valid is 0 in a core reset are given in `Interface
<interface.html#frame-builder-bus>`__, and beats presented during the reset are lost.


Lanes beyond the pins
=====================

At the block's pins each lane's data edge leads the fwd_clk edge by 500 ps, within
60 ps either way at SS and FF, and the lanes lie within 40 ps of each other. In
route-8 the data reaches the pins 33.8 ps (SS) and 12.9 ps (FF) ahead of that point,
and the lanes lie within 2.4 ps of each other (handoff/lane_skew.txt; route-2: 46.8 and
24.3 ps). With the derates and the uncertainties of the block's constraints, the lanes
keep +3.29 ps of output setup at FF and +4.29 ps of output hold at SS
(reports/6_lane_trim.txt of the build and the sign-off run alike). The hand-off models
give the lanes' skew to fwd_clk within 0.56 ps of the lane report at SS (without the
board driver, as the models are written). ``make lane-report`` gives these figures for the
database that you receive.

The top receives these figures and spends none of them. It must route lane_data[1:0],
lane_frame and fwd_clk to the transmit I/O as a matched group, with equal length, the
same layers and the same number of vias and buffers on all four, so that the skew at
the I/O stays what the block delivers. Any mismatch that the top adds is its own to
budget against the receiver.


Emission latency and offset calibration
=======================================

The time base takes each whole second two to three core cycles after pps_in reaches its
synchronizer, which lies at most 1 ns inside the block's pin. The first rising edge that
samples pps_in high is edge e, and the time base reads the new second at edge e + 2
(`Interface <interface.html#pps-edges>`__). The phase of PPS against core_clk is random,
so this is 2.5 cycles on average.

A channel's target is its timestamp plus OFFSET_c. The first word of a superframe that
starts with a match has bit 39 on its lane exactly 19 core cycles after the test cycle m
in which the time base reached the target, at every offset, mode and channel. Its
sample is interpolated for the residual T(m) - target, so at the lane flops the
waveform's sample 0 lies 19 cycles after the target on the time base. The bench
measures 19 cycles in every run, and in every case of runs/latency.rst: each channel at
every FFT size, guard fraction and the offsets 0x80000000, 0 and 0x7FFFFFFF, on the RTL
and on route-8's final netlist.

The block's part of the emission delay is therefore fixed at about 21.5 ns. OFFSET_c
moves the emission in steps of 2^-32 s (about 0.23 ns), and a site sets it to the wanted
emission time, less the timestamp, the block's 21.5 ns and every other delay: the pps_in
route to the synchronizer, the lane routes, the transmit I/O and the path to the
antenna. Because the block's part is the same at every offset and mode, one measurement
at a site calibrates every mode. The calibration holds only while the paths outside the
block have a fixed latency, so a FIFO in the transmit I/O must come up at the same depth
after every reset. The PPS sampling flops and the lane flops hang on the same core_clk
tree, so its insertion cancels apart from the skew between them, and the lane flops'
path to their pins adds a fraction of a nanosecond.


Reset sequencing
================

The three resets, core_rst_n, mi_rst_n and presetn, may be asserted at any time and in
any order, and each must stay asserted for at least 40 ns. The clocks must run while a
reset is asserted, because every register behind a synchronizer clears synchronously.
The block takes each reset asynchronously in a synchronizer and acts on each domain
from the next rising edge of its clock. Only the ready of the reset's own interface
(ifft_ready, mi_tready, apb_pready) falls at once. Each domain leaves reset two of its
own clock edges after the last raw reset that reaches it ends. The top therefore times only their release, as an input of the
reset's own clock with half its period as budget (0.5, 3.2 and 5 ns). During scan shift
all three must be held inactive (high).

Route-2 missed the removal check of core_rst_n at the first stage of a core-domain
synchronizer by 8.0 ps at FF. From route-3 on the flow moves that synchronizer toward its
pin and the ECO stage delays what is left; route-3's sign-off run passed removal with
19.8 ps at FF, with the budget's minimum delay of 0.

A typical bring-up releases all three resets, programs the registers, waits for
STATUS[1] (the core's register copy is valid), sets CONTROL[8] to load the seconds and
waits for STATUS[0] (time valid) before it enables the channels. The limits on the time
base settings are in `Interface <interface.html#pps-edges>`__. The IFFT and the T2-MI
source may run from the start, because the block refuses or discards their data until
it can use it. An APB transfer that was under way during presetn completes after the
release with one wait state (`Interface <interface.html#registers>`__).


Scan
====

scan_en, scan_in[7:0] and scan_out[7:0] are on the north edge. Chain k runs from
scan_in[k] to scan_out[k] on the rising edges of one clock. In shift mode every clock
runs at 10 ns, scan_en is 1, the resets are inactive, and the scan ports have 3 ns (30%
of the period) in and out. In functional mode scan_en must be held at 0, because it also
drives SE of every clock gate.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Chain
     - Clock
     - Flops (release-1.0)
     - scan_out (release-1.0)
   * - 0, 2, 3, 5
     - core_clk
     - 1,599 each
     - Inverted
   * - 1, 4
     - core_clk
     - 1,600 each
     - Not inverted
   * - 6
     - mi_clk
     - 880
     - Not inverted
   * - 7
     - pclk
     - 1,521
     - Inverted

The scan flop has only an inverted output, so a chain may invert. The finish stage
writes ``reports/scan_chains.json`` with each chain's clock, length, inversion and flops
in shift order, which your pattern tools need. A top that joins chains of different
clocks needs a lockup latch at each join. Every chain ends on a flop that the resets
clear, so scan_out is known after reset in functional mode (from route-3 on), but it
carries state and must not be used outside shift mode.


Power
=====

VDD and VSS are the block's M9 straps, which serve as its power pins. In route-8, as in
route-2, there are 26 VDD and 27 VSS straps, 1.6 um wide and 10 um apart in turn, across
the whole core height (y 2.151 to 344.529 um). Connect every one of them to the top's
grid on M9.

The specification allows 3% of static IR drop on each rail from the bumps to any cell,
and the block and the top share it because their drops add (`Specification
<specification.html#power-grid>`__). The block is designed for at most 1% from its M9
pins to its cells and macros, which leaves 2% to the top from the bumps to the block's
M9 pins. Route-8's sign-off measures 1.12% (7.8 mV) on VDD and 1.51% (10.6 mV) on VSS,
static with ideal supplies on the M9 pins, worst at the north-west clock chain's cell
core_clk_chain_1, at (102.8, 339.4) um on VDD and (102.8, 339.1) um on VSS: the block
takes more than its 1% share, and the top has 1.88% of the 3% left on VDD and 1.49% on
VSS, not 2% (route-2: 1.006% and 0.874%).

Those figures are at the sign-off power of 95.3 mW at TT over the workload run. In
route-2 (89.5 mW) 67.7 mW of it was the memory Liberty's clock-pin power at every edge.
With the memories at 3 mW for an access every cycle, scaled by their measured access
rate, route-2's block drew about 21.9 mW. Both rest on the memory's abstract model and are
estimates.


Flat timing at the top
======================

When you time the chip flat, with the block's netlist and SPEF in place of its Liberty,
the block's own paths keep the margins of its sign-off as long as you use its corners
and derates (5% on cells and nets, 10% on the macros). Common path pessimism is then
removed up to the core_clk pin.

Keep at least 20 ps of hold slack at every corner on each path that crosses the block's
boundary. It covers the difference between the top's extraction of the boundary nets
and the block's own. Inside the block the flow repairs hold to 5 ps over its
constraints, 30 ps more at the memory inputs, and little is left beyond that: route-8's
sign-off found +3.06 ps of hold at FF (u_delay's tap into the Farrow) and +4.29 ps of
lane output hold at SS. The block keeps no margin beyond that, so a flat run that reads
its inner paths a few ps worse shows hold misses inside it. A flat run that extracts
the block's nets again may read its inner paths a few ps apart from that, so judge them
with the block's own parasitics. The block's budgets give every input and output a
minimum delay of 0 from the clock arrival at its registers that the hand-off SDC writes
out (the table above). An input must therefore not change at its pin before that
arrival, and the flop that an output feeds must meet hold with data that can change at
the pin from that arrival on.

Route-2's flat run showed hold misses inside the block (-18.9 ps at FF at the memory
inputs, -12.5 ps of lane output hold at SS) and the removal of core_rst_n; the whole
sign-off runs of route-3, route-4, release-1.0, release-1.0.1, route-5, route-6 and route-8
passed all three (route-8: removal +18.1 ps at FF).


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
* The resets' release against their own clocks, their minimum length of 40 ns, and
  running clocks during reset.
* scan_en at 0 in functional mode, and the shift mode's 3 ns on every scan port.
* 20 ps of hold slack on the boundary paths in a flat run.
* The static IR drop within 2% up to the block's M9 pins.
