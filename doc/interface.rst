====================
Fujara-SFN interface
====================

Fujara-SFN takes IFFT samples and the frame builder's bus on its west edge, the T2-MI
stream, APB and the 1PPS input on its north edge, and sends three lanes with a
forwarded clock on its south edge. The bus leaves on the east edge. This document
gives what you see at those ports and registers. How the block works inside is in the
`Specification <specification.html>`__, to which this document refers for the channel
rules.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - core_rst_n
     - in
     - 1
     - core_clk
     - Core reset, active low, asserted asynchronously
   * - pps_in
     - in
     - 1
     - none
     - 1PPS, the rising edge marks the second
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, also SE of every clock gate
   * - scan_in
     - in
     - 8
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - Scan chain outputs, 0 in the RTL
   * - mi_clk
     - in
     - 1
     -
     - T2-MI stream clock, 156.25 MHz
   * - mi_rst_n
     - in
     - 1
     - mi_clk
     - T2-MI reset, active low, asserted asynchronously
   * - mi_tdata
     - in
     - 64
     - mi_clk
     - AXI4-Stream data, stream byte k of a beat in bits [8k+7:8k]
   * - mi_tkeep
     - in
     - 8
     - mi_clk
     - Byte enables, contiguous from bit 0, all ones except on the last beat, and the
       last beat may keep none
   * - mi_tlast
     - in
     - 1
     - mi_clk
     - Last beat of one T2-MI packet
   * - mi_tvalid
     - in
     - 1
     - mi_clk
     - Beat valid
   * - mi_tready
     - out
     - 1
     - mi_clk
     - Beat accepted when high with mi_tvalid
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - presetn
     - in
     - 1
     - pclk
     - APB reset, active low, asserted asynchronously
   * - apb_paddr
     - in
     - 12
     - pclk
     - Byte address, word aligned
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB3 controls
   * - apb_pwdata
     - in
     - 32
     - pclk
     - Write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - Read data
   * - apb_pready
     - out
     - 1
     - pclk
     - 1 in the access phase of a transfer, 0 in reset and between transfers
   * - apb_pslverr
     - out
     - 1
     - pclk
     - Error response
   * - ifft_data
     - in
     - 32
     - core_clk
     - Sample, I in [31:16] and Q in [15:0], two's complement
   * - ifft_channel
     - in
     - 2
     - core_clk
     - Channel of the presented sample
   * - ifft_symbol_start
     - in
     - 1
     - core_clk
     - First sample of a symbol
   * - ifft_superframe_start
     - in
     - 1
     - core_clk
     - First sample of a superframe (ifft_symbol_start is also 1)
   * - ifft_superframe_idx
     - in
     - 4
     - core_clk
     - T2-MI superframe_idx of the superframe, read with ifft_superframe_start
   * - ifft_valid
     - in
     - 1
     - core_clk
     - Sample valid
   * - ifft_ready
     - out
     - 4
     - core_clk
     - One ready per channel, registered
   * - fb_in_data
     - in
     - 256
     - core_clk
     - Frame builder bus from the west neighbor
   * - fb_in_valid
     - in
     - 1
     - core_clk
     - Bus valid
   * - fb_out_data
     - out
     - 256
     - core_clk
     - fb_in_data two cycles later
   * - fb_out_valid
     - out
     - 1
     - core_clk
     - fb_in_valid two cycles later
   * - lane_data
     - out
     - 2
     - core_clk
     - Data lanes, one bit per core cycle each
   * - lane_frame
     - out
     - 1
     - core_clk
     - Frame lane, one bit per core cycle
   * - fwd_clk
     - out
     - 1
     -
     - core_clk divided by two, toggled on every falling edge of core_clk

Every input is timed as driven by BUFx2_ASAP7_75t_R, and every output drives 5 fF. The
port budgets and pin positions are in the specification.


Cycle numbering
===============

Cycle 0 is the first core_clk cycle after the core reset is released. The slot counter
is 0 in cycle 0 and counts modulo 80, which gives slot_count = n mod 80 in cycle n.
T(m) is the time base value in cycle m, that is after rising edge m.

The lanes are 0 until cycle 80. From then on every slot carries a word. Bit 39 of a word
goes first, one bit a cycle. Bit b of the word that starts in cycle n is on its lane
in cycle n + 39 - b.

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 32

   * - Lane
     - Word starts (bit 39 on the lane)
     - Words
     - Test cycles
   * - lane_data[0]
     - 80 + 80k
     - channel 0
     - 61 + 80k
   * - lane_data[0]
     - 120 + 80k
     - channel 1
     - 21 + 80k
   * - lane_data[1]
     - 100 + 80k
     - channel 2
     - 1 + 80k
   * - lane_data[1]
     - 140 + 80k
     - channel 3
     - 41 + 80k
   * - lane_frame
     - 80 + 40w
     - frame word w
     -

The word whose content a channel decides in test cycle m starts in cycle m + 19. The
first test cycles come before cycle 80, but none of them can match. A match needs
symbol 0 of a superframe in the delay buffer, which takes more than 1,000 cycles after
the register copy becomes valid. A testbench finds cycle 0 as 80 cycles before the first
frame word, the one with the pattern 0xB8 and word number 0.

fwd_clk is low while the core is in reset and first rises at the falling edge of
core_clk in the middle of cycle 0. It rises in the middle of every even cycle and falls
in the middle of every odd one. Because every word starts in an even cycle, bit 39 of
every word is centered on a rising edge of fwd_clk, and each later bit on the next
edge.


IFFT input
==========

A sample is taken at a rising edge of core_clk exactly when ifft_valid = 1 and
ifft_ready[ifft_channel] = 1 at that edge. You may present a channel whose ready is
low. That sample is not taken, and you may keep it or present another channel in the
next cycle. Because ifft_ready is registered, you can decide what to present from the
readies of the cycle before, and a sample that is refused stays with the IFFT.

ifft_ready[c] for a cycle is registered at the end of the cycle before, from the exact
free space of the channel, counting the sample offered in that cycle and the one still
on its way to the macros. A sample that a waiting writer discards, or that is an input
error, is counted in the same way, so ready can be low for up to two cycles after it
although the next position is free. ifft_ready[c] is low:

* while the core is in reset, and afterwards until the register copy is valid,
* while channel c is disabled,
* in cycle m + 2 of every test of channel c, at slot_count 63, 23, 3 and 43 for
  channels 0 to 3, whether or not cycle m is a test, because a sample taken then would
  reach the macros together with the channel's four reads,
* in cycle m + 4 of a test that flushes the channel's writer,
* while a complete symbol waits for the reader to start it,
* whenever the next position that channel c would write is not free (`Specification
  <specification.html#release-rule>`__).

ifft_ready[c] is always low for c >= NUM_CHANNELS.

Each channel expects whole superframes of S symbols of N samples. The first sample of a
symbol carries ifft_symbol_start, and the first sample of a superframe carries
ifft_superframe_start and ifft_symbol_start, with the T2-MI superframe_idx of that
superframe on ifft_superframe_idx. After a reset, a disable, a dropped superframe or an
input error, samples are taken and discarded until a superframe start. The rules that
the sample sequence must follow, and the outcome of a sample out of place, are in the
`Specification <specification.html#writing-the-delay-buffer>`__.


Frame builder bus
=================

fb_out_data and fb_out_valid in cycle t + 2 equal fb_in_data and fb_in_valid in cycle
t. Only the two valid flops are reset, synchronously. The core reset reaches them after
the first rising edge of core_clk that follows the assertion of core_rst_n (the second,
if that edge meets the synchronizer's first stage). fb_out_valid is 0 from the next
rising edge up to and including cycle 1 after the reset ends, and beats presented
during the reset are lost. The lanes and fwd_clk likewise go to 0 at the first rising
and falling edge of core_clk once the core reset has reached them.


T2-MI input
===========

The stream carries one T2-MI packet per AXI4-Stream frame (AMBA 4 AXI4-Stream Protocol
Specification), with mi_tlast on its last beat. Byte 0 of the packet is mi_tdata[7:0]
of the first beat. A packet is a 6-byte header, ceil(payload_len / 8) bytes of
payload and a 4-byte CRC-32 (ETSI TS 102 773, section 5.1).

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Byte
     - Bits
     - Header field
   * - 0
     - 7:0
     - packet_type
   * - 1
     - 7:0
     - packet_count, not checked
   * - 2
     - 7:4
     - superframe_idx
   * - 2, 3
     - 3:0, 7:3
     - Reserved, not checked
   * - 3
     - 2:0
     - t2mi_stream_id, taken as the channel
   * - 4, 5
     - 15:0
     - payload_len in bits, big-endian

The CRC-32 has the polynomial 0x04C11DB7, starts at 0xFFFFFFFF, runs most significant
bit first without reflection or final inversion, and covers the header and payload.
Over the whole packet, CRC field included, it leaves 0.

Two packet types are kept. Every other type is dropped.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Type
     - Packet
     - Fields kept
   * - 0x20
     - Timestamp (ETSI TS 102 773, section 5.2.7)
     - seconds_since_2000 (payload bytes 1 to 5, 40 bits big-endian), of which the low
       32 bits are kept, and subseconds (bytes 6 to 8 and bits [7:5] of byte 9, 27 bits).
       bw and utco are not used.
   * - 0x10
     - L1-current (ETSI TS 102 773, section 5.2.4)
     - frame_idx (payload byte 0)

At mi_tlast each packet gets exactly one outcome, in this order of precedence:

#. A length error, if the number of bytes with mi_tkeep set differs from 6 +
   ceil(payload_len / 8) + 4, or if mi_tlast comes before the header is complete.
#. A CRC error, if the CRC check fails.
#. Other, if the type is not kept or the stream identifier is NUM_CHANNELS or more.
#. Otherwise the packet is kept and its record goes to the core.

Each outcome has its own counter in PARSER_COUNTS_A and PARSER_COUNTS_B.

A record is 66 bits, {is_timestamp, channel[1:0], superframe_idx[3:0], seconds[31:0],
subseconds[26:0]}. A frame-start record (from L1-current) has is_timestamp = 0 and
carries frame_idx in seconds[7:0]. Records cross to core_clk through an eight-entry
FIFO, and the core pops them in order as fast as it can take them (`Timestamps and
targets`_).

mi_tready is high except in two cases. It is low while mi_rst_n or core_rst_n is in
reset, and it is low while a finished record waits for room in the FIFO. It falls at
once when mi_rst_n is asserted, and after the first rising edge of mi_clk that follows
an assertion of core_rst_n, so it changes between edges of mi_clk only on mi_rst_n. Beats are
never dropped by the block.


Time base
=========

The time base holds seconds[31:0] and a fraction[63:0] in units of 2^-64 s, and adds
its increment to {seconds, fraction} every core cycle, with the carry going into the
seconds. After a core reset it starts at zero, not valid, with the increment
floor(2^64 / 10^9) = 18,446,744,073. TIME_SECONDS reads the seconds. Once loaded they
count seconds since 2000 (low 32 bits), as the timestamps do.

PPS edges
---------

pps_in passes a two-flop synchronizer and one more flop. If pps_in is first sampled high
at rising edge e, the edge is seen in cycle e + 1, and if it is accepted the time base
takes T(e+2) = {new seconds, 0} and T(e+3) = {new seconds, increment}. Cycle e + 2 is
the edge's snap cycle. While the register copy is not valid, edges are ignored, are
not counted and do not count as the first edge.

count is the number of cycles from the last accepted snap cycle to this edge's snap
cycle, saturating at 2^34 - 1. With CPS = CYCLES_PER_SECOND and W = PPS_WINDOW:

* The first edge after a core reset is accepted unconditionally, and a relock edge
  counts as that first edge.
* Any other edge is accepted if ``|count - n*CPS| <= n*W`` for some n from 1 to 4, and
  the smallest such n is used. n counts the seconds since the last accepted edge and
  bridges up to three missing edges.
* A rejected edge is counted in PPS_COUNTS and changes nothing else. The count keeps
  running from the last accepted snap.
* After three successive rejected edges, the next edge is accepted in any case. If it
  meets no window it is a relock. A relock behaves as the first edge after a reset,
  clears the time valid state, and a new seconds load is needed. The three edges are
  counted as rejected and the fourth as accepted.

At an accepted edge the new seconds are SECONDS_LOAD if a load request is pending, and
the request is then done. Otherwise they are the last accepted edge's seconds plus n,
or the seconds of T(e+1) plus 1 at a first edge. SECONDS_LOAD and the request are read
in cycle e + 1. The new increment is floor(2^64 / CPS) at a first edge and floor(n x
2^64 / count) otherwise, saturated to 2^64 - 1, so CPS = 0 gives 2^64 - 1. Because the
increment is divided out serially, T(snap+1) to T(snap+127) are still reached with the
old increment, and T(snap+128) is the first value reached with the new one. Without
accepted edges the time base coasts on its last increment.

The increment for a first edge is divided out in the background whenever
CYCLES_PER_SECOND changes, and a first edge takes it 125 cycles after the cycle in
which the edge is seen. Count from cycle t0, the first in which the core's copy shows a
new CYCLES_PER_SECOND. A first edge seen from cycle t0 + 131 on takes the new value,
also when an accepted edge's increment is waiting or restarts the division. If the
division of an earlier change is still under way at t0, the bound is t0 + 196. A first
edge seen from t0 - 59 up to the bound may take the old or the new value, and one seen
earlier takes the old value. After a change of CYCLES_PER_SECOND or PPS_WINDOW, an edge
seen up to cycle t0 + 3 is judged against the old windows and one seen from t0 + 7 on
against the new ones. An edge seen in between may meet a window that is neither.

CYCLES_PER_SECOND must exceed PPS_WINDOW by at least 128. No edge within 128 cycles of
the last snap can then meet a window, so the increment switch at snap + 128 always
takes place before the next one is scheduled. The window flags, which the time base
masks in the two cycles after a snap, then never decide an edge either. With a smaller
difference the outcome of an edge close to a snap is not specified. A first or relock
edge can still come within 128 cycles of the last snap. It does not cancel that snap's
switch of the increment, and its own increment applies from its own snap + 128.

The time becomes valid at an accepted edge other than a first edge, when a seconds load
was done at an earlier accepted edge since the last reset or relock, that edge
included. In practice you
request a load, and the time becomes valid at the accepted edge after the one that
does the load. Reset and relock clear it. The valid state and the load's
acknowledgment change with the snap, from cycle e + 2. STATUS[0] shows the valid state.
A running channel keeps running when the time becomes invalid, and only a match needs
it.


Timestamps and targets
======================

A timestamp record for channel c gives the raw target {seconds, subseconds x
SUBSECOND_SCALE mod 2^64} on the time base's scale. SUBSECOND_SCALE is the subsecond
unit in 2^-64 s. Its reset value, 7/640 us, is one tenth of the elementary period of an
8 MHz channel. You set it to the subsecond unit that ETSI TS 102 773 gives for the
bandwidth in use (section on the DVB-T2 timestamp). Bandwidths up to 8 MHz are
supported, because STEP must be at least 107 ns (`Specification
<specification.html#pacing-against-the-time-base>`__).

With the FIFO and the intake free, a record enters the FIFO at the first rising edge
of mi_clk after the one that takes mi_tlast. The core pops it in the core_clk cycle that
begins at the second rising edge of core_clk after that, 7.4 to 8.4 ns after the
mi_tlast edge, and one core cycle later if the pointer's synchronizer resolves late.
The core reads SUBSECOND_SCALE and the channel's enable when it pops the record, and
multiplies for 30 cycles. It reads the enable and the queue again in the cycle, 31
cycles after the pop, in which the target would join the queue. If channel c is
disabled at either point, or its queue holds four targets before that cycle's pop, the
target is dropped and counted in CHANNEL_COUNTS_c. A target that arrives as the head
leaves a full queue is therefore dropped. Otherwise {superframe_idx, raw target} joins
the queue. The next record is popped in the cycle after. A frame-start record, or a
timestamp for a disabled channel, takes one cycle and updates no queue. A frame-start
record updates FRAME_STATUS_c whether or not the channel is enabled.

The head target's value is the raw target plus the sign-extended OFFSET_c shifted left
by 32 bits, a 96-bit sum that is formed for each test from the head and OFFSET_c of
seven cycles before. A timestamp popped in cycle q therefore takes part in tests from
cycle q + 39 on. The match and drop rules are in the `Specification
<specification.html#targets-and-the-match>`__.

Because a queued target waits for its superframe's emission time, a channel holds about
one target for every superframe of lead between a timestamp's arrival and its emission
time. The queue of four covers a lead of less than four superframes, for example a 1 s
lead with superframes longer than 250 ms. A target beyond that is dropped and counted.
Timestamp packets sent back to back arrive every 19.2 ns (three beats), faster than the
32 cycles that the core takes for each, so a long burst of them fills the FIFO. The
parser then holds mi_tready low without losing a record.

The block takes every timestamp as an absolute time. A null timestamp (all ones) is a
target far in the future. It stays at the head of its queue, and holds up the targets
behind it, until a reconciliation drops it or you disable the channel. A relative
timestamp (seconds 0) lies in the year 2000 and is dropped as passed once the seconds
are loaded. The gateway must therefore send absolute timestamps.


Lanes
=====

Data word
---------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 39:24
     - I, two's complement
   * - 23:8
     - Q, two's complement
   * - 7:6
     - Channel
   * - 5
     - Symbol start, set on the first prefix sample of a symbol
   * - 4
     - Valid
   * - 3:0
     - Parity

An idle word has valid = 0 and every bit 0 except the channel and the parity. A
channel of NUM_CHANNELS or more sends only idle words. Every emitted sample is one word
with valid = 1, in the order prefix, head, tail (specification, Reading and
interpolation).

Frame word
----------

Frame word w starts in cycle 80 + 40w, with lane 0's word of the same cycle. Even word
numbers therefore start at slot_count 0.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 39:32
     - Alignment pattern 0xB8
   * - 31:25
     - Word number w mod 128
   * - 24
     - Symbol start of lane 0's word that starts in the same cycle
   * - 23
     - T2-frame start of that word
   * - 22
     - Superframe start of that word
   * - 21
     - Symbol start of lane 1's word that started 20 cycles earlier
   * - 20
     - T2-frame start of that word
   * - 19
     - Superframe start of that word
   * - 18:4
     - 0
   * - 3:0
     - Parity

A word has a symbol start when its bit 5 is set. It has a T2-frame start when it is the
symbol start of a symbol whose index in its superframe is a multiple of F, and a
superframe start when it is the symbol start of symbol 0. The lane 1 word of frame
word w belongs to channel 3 for even w and to channel 2 for odd w, and frame word 0 has
no lane 1 word. A lane 1 word that starts inside a frame word is announced by the next
frame word, because its content is decided only after that frame word is assembled.

Parity
------

Both kinds of word carry the same parity. p[3] is the XOR of bits [39:31], p[2] of
[30:22], p[1] of [21:13] and p[0] of [12:4]. Each group of nine bits and its parity
bit therefore hold an even number of ones.

Emission latency
----------------

For every superframe started by a match in test cycle m, bit 39 of its first word
(sample 0, with symbol start set) is on its lane in cycle m + 19. This holds at every
offset, mode and channel. A superframe that adjoins a running one has no match and no
latency of its own. The bench prints the minimum and maximum over all matches as
``FIGURE emission_latency_min_cycles`` and ``FIGURE emission_latency_max_cycles``, and
both must be 19.


Registers
=========

The registers follow the AMBA 3 APB Protocol Specification. The block registers its
response in the setup phase of a transfer and raises apb_pready for the access phase,
so a transfer outside reset has zero wait states and a read returns the value of the
setup phase. apb_pready is 0 between transfers and during reset. A transfer whose setup
phase fell in reset gets one wait state after the release and then completes normally,
and a write takes effect only in the cycle in which apb_pready is high.

A write to a read-only or unmapped address, and a read of an unmapped address, return
apb_pslverr = 1. Such a write is ignored, and such a read returns 0. An address that is
not a multiple of 4 is unmapped. Bits not listed read 0. Channel registers exist for c
< NUM_CHANNELS, and the others are unmapped.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 17 27 8 18 30

   * - Address
     - Name
     - Access
     - Reset
     - Takes effect
   * - 0x000
     - ID
     - RO
     - 0x53464E01
     -
   * - 0x004
     - CONTROL
     - RW
     - 0x00000000
     - At once (see fields)
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     -
   * - 0x00C
     - SECONDS_LOAD
     - RW
     - 0x00000000
     - At the edge that does a load
   * - 0x010
     - CYCLES_PER_SECOND
     - RW
     - 0x3B9ACA00
     - At the next PPS edge
   * - 0x014
     - PPS_WINDOW
     - RW
     - 0x0000C350
     - At the next PPS edge
   * - 0x018
     - SAMPLE_STEP_LO
     - RW
     - 0xC31593E6
     - At the next due time
   * - 0x01C
     - SAMPLE_STEP_HI
     - RW
     - 0x000001D5
     - At the next due time
   * - 0x020
     - SAMPLE_RATE
     - RW
     - 0x008B8249
     - At the next match
   * - 0x024
     - SUBSECOND_SCALE_LO
     - RW
     - 0xF9E88ECA
     - At the next timestamp record
   * - 0x028
     - SUBSECOND_SCALE_HI
     - RW
     - 0x0000002E
     - At the next timestamp record
   * - 0x02C
     - ECC_INJECT_MASK
     - RW
     - 0x00000000
     - At the next armed write
   * - 0x030
     - ECC_COUNTS
     - RO
     - 0x00000000
     -
   * - 0x034
     - PPS_COUNTS
     - RO
     - 0x00000000
     -
   * - 0x038
     - PARSER_COUNTS_A
     - RO
     - 0x00000000
     -
   * - 0x03C
     - PARSER_COUNTS_B
     - RO
     - 0x00000000
     -
   * - 0x040
     - TIME_SECONDS
     - RO
     - 0x00000000
     -
   * - 0x100 + 0x20 x c
     - OFFSET_c
     - RW
     - 0x00000000
     - At the head's next test (the next superframe)
   * - 0x104 + 0x20 x c
     - MODE_c
     - RW
     - 0x00000000
     - At the writer's next superframe start
   * - 0x108 + 0x20 x c
     - SYMBOLS_PER_SUPERFRAME_c
     - RW
     - 0x00000002
     - At the writer's next superframe start
   * - 0x10C + 0x20 x c
     - SYMBOLS_PER_FRAME_c
     - RW
     - 0x00000001
     - At the writer's next superframe start
   * - 0x110 + 0x20 x c
     - CHANNEL_COUNTS_c
     - RO
     - 0x00000000
     -
   * - 0x114 + 0x20 x c
     - FRAME_STATUS_c
     - RO
     - 0x00000000
     -

The APB side holds the registers. All RW registers and the three request bits cross to
core_clk as one word through a toggle handshake that restarts as soon as the previous
transfer is acknowledged. The core's copy follows a write within 10 pclk cycles.
The column above gives the point from which the core uses the new value once its copy
has it. Status and counters cross back the same way, and reads return those copies.
The core's status changes within five core cycles of the event that it shows: a drop
or an underrun at test m in cycle m + 5, a run start or stop decided at test m in
m + 4, an input error taken at edge t in t + 3, and a PPS edge first sampled at edge e
in e + 2. A drop or run end at a superframe's end evaluation shows in m + 19 and m + 18,
two cycles after the evaluation is settled. A read returns a change of the core's
status 31 to 73 ns after it (up to 33 core cycles and 4 pclk cycles). After a reset of core_rst_n or presetn the
first copy to the core waits for the first status transfer from it (`Specification
<specification.html#effect-of-each-reset-alone>`__).

Control and status fields
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Field
   * - CONTROL
     - 3:0
     - Channel enable, bit c for channel c. A bit c >= NUM_CHANNELS is kept and read
       back, and channel c stays idle.
   * - CONTROL
     - 8
     - Seconds load request
   * - CONTROL
     - 9
     - ECC inject arm for the delay buffer
   * - CONTROL
     - 10
     - ECC inject arm for the guard memory
   * - STATUS
     - 0
     - Time valid
   * - STATUS
     - 1
     - The core's register copy is valid
   * - STATUS
     - 7:4
     - Channel c is running (bit 4 + c)
   * - STATUS
     - 11:8
     - Channel c has a target at the head of its queue (bit 8 + c)

CONTROL bits 8 to 10 are requests. Writing 1 sets a request, and writing 0 has no
effect. A request reads 1 until the core reports that it has acted, and then clears by
itself. A load request is acted on at an accepted PPS edge, and an inject request at
the next write into a macro of its kind.

Time and pacing fields
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Register
     - Bits
     - Field
   * - SECONDS_LOAD
     - 31:0
     - Seconds taken at the accepted PPS edge that does a load
   * - CYCLES_PER_SECOND
     - 31:0
     - Expected core cycles between PPS edges (10^9)
   * - PPS_WINDOW
     - 31:0
     - Acceptance window in cycles per second (50 ppm of 10^9)
   * - SAMPLE_STEP_HI, _LO
     - 63:0
     - STEP, one sample period in 2^-64 s, reset round(2^64 x 7/64e6) = 2,017,612,633,062.
       The HI register holds bits [63:32].
   * - SAMPLE_RATE
     - 23:0
     - Samples per second as an integer, for the residual delay (9,142,857)
   * - SUBSECOND_SCALE_HI, _LO
     - 63:0
     - Subsecond unit in 2^-64 s, reset round(2^64 x 7/640e6) = 201,761,263,306. The
       HI register holds bits [63:32]. The full 64 bits let a test second of a few
       thousand cycles keep exact units.
   * - ECC_INJECT_MASK
     - 6:0
     - Mask XORed into the check bits of the next armed write
   * - TIME_SECONDS
     - 31:0
     - Time base seconds
   * - OFFSET_c
     - 31:0
     - Signed per-site offset in 2^-32 s (about 0.23 ns, range 0.5 s either way)

Channel mode fields
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Register
     - Bits
     - Field
   * - MODE_c
     - 1:0
     - FFT size, N = 1024 << code (0 1K, 1 2K, 2 4K, 3 8K)
   * - MODE_c
     - 6:4
     - Guard fraction (0 1/128, 1 1/32, 2 1/16, 3 19/256, 4 1/8, 5 19/128, 6 1/4, 7 taken
       as 6)
   * - SYMBOLS_PER_SUPERFRAME_c
     - 19:0
     - S, symbols per superframe. Values below 2 are taken as 2.
   * - SYMBOLS_PER_FRAME_c
     - 11:0
     - F, symbols per T2-frame, for the frame lane's flags. 0 is taken as 1.

The guard length G is N/128, N/32, N/16, 19N/256, N/8, 19N/128 or N/4 for codes 0 to
6. Every combination gives a whole number of samples and is accepted.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 24 10 46 20

   * - Register
     - Bits
     - Count
     - Cleared by
   * - ECC_COUNTS
     - 15:0
     - Single errors corrected
     - core_rst_n
   * - ECC_COUNTS
     - 31:16
     - Double errors detected
     - core_rst_n
   * - PPS_COUNTS
     - 15:0
     - Rejected PPS edges
     - core_rst_n
   * - PPS_COUNTS
     - 31:16
     - Accepted PPS edges
     - core_rst_n
   * - PARSER_COUNTS_A
     - 15:0
     - Records kept
     - mi_rst_n
   * - PARSER_COUNTS_A
     - 31:16
     - CRC errors
     - mi_rst_n
   * - PARSER_COUNTS_B
     - 15:0
     - Length errors, truncated packets included
     - mi_rst_n
   * - PARSER_COUNTS_B
     - 31:16
     - Other packets dropped (types not kept, stream identifier of NUM_CHANNELS or more)
     - mi_rst_n
   * - CHANNEL_COUNTS_c
     - 15:0
     - Targets dropped
     - core_rst_n
   * - CHANNEL_COUNTS_c
     - 31:16
     - Input errors (symbol structure and underruns)
     - core_rst_n
   * - FRAME_STATUS_c
     - 7:0
     - frame_idx of the last frame-start record (not a count)
     - core_rst_n
   * - FRAME_STATUS_c
     - 31:16
     - Frame-start records
     - core_rst_n

Every counter is 16 bits wide, saturates at 0xFFFF and is cleared only by the reset of
the domain that counts it.


SEC-DED code
============

Every delay and guard word is stored as {check[6:0], data[31:0]}, with data = {I, Q}.
The code is the (39,32) Hsiao code of ``rtl/sfn_secded_encode.sv``. Check bit r is the
XOR of the data bits selected by row r:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Check bit
     - Row (data bits 31 to 0)
     - Data bits covered
   * - 0
     - 0x025896B7
     - 14
   * - 1
     - 0x04A92B5B
     - 14
   * - 2
     - 0x29324C6D
     - 14
   * - 3
     - 0x51C4718E
     - 14
   * - 4
     - 0x9E0781F0
     - 14
   * - 5
     - 0xE007FE00
     - 13
   * - 6
     - 0xFFF80000
     - 13

Read by columns, data bit j has the j-th smallest 7-bit value with three bits set,
skipping 0x1C, 0x61 and 0x62 (data bit 0 has 0x07, data bit 31 has 0x70). Check bit r
has the column 1 << r. Every column has odd weight.

The decoder recomputes the check bits from the data as read and forms the syndrome,
recomputed XOR stored. A zero syndrome means no error. A syndrome equal to a data
column flips that data bit back, and one with a single bit set marks an error in a
check bit. Both are single errors, corrected and counted. Any other nonzero syndrome is
a double error, counted, with the data passed as read. Every word read with an error
adds one to its counter.

To test the counters, set ECC_INJECT_MASK and arm CONTROL[9] (or CONTROL[10]). The next
write into any delay (or guard) macro then has its check bits XORed with the mask, and
the request clears. The syndrome of that word is then the mask itself at every later
read, which gives these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Mask
     - Counted at each read
     - Lane samples
   * - 0
     - Nothing
     - Unchanged
   * - One bit set
     - Single error (a check bit)
     - Unchanged
   * - Two bits set
     - Double error
     - Unchanged
   * - Three bits set, equal to the column of data bit j
     - Single error
     - Data bit j inverted
   * - 0x1C, 0x61 or 0x62
     - Double error
     - Unchanged
   * - Four or more bits set
     - Double error
     - Unchanged

A delay word is read by up to four samples, because each sample reads four taps, and
each of those reads is counted.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - IFFT write and Farrow read on one delay macro
     - They never meet. ifft_ready[c] is low in cycle m + 2 of every test of channel c,
       whose write would land on the channel's reads at edge m + 5, and the other
       channels write other macros.
   * - IFFT write and a read still due at the same position
     - The write waits. ifft_ready[c] stays low until the release rule frees the
       position (`Specification <specification.html#release-rule>`__).
   * - Sample presented while its channel's ready is low
     - Not taken. The IFFT keeps it or presents another channel.
   * - IFFT sample and a flush of its channel's writer in one cycle
     - The flush wins. The sample is discarded, a superframe start included, and it is
       not counted. This happens only while a channel is being disabled, because the
       ready of a channel is low in the cycle before every flush that a test decides.
   * - Prefix write and tail read on one guard half
     - They never meet. A channel issues one sample in 80 cycles, a tail sample reads
       at edge m + 13 and a prefix sample writes at edge m + 18.
   * - Reconciliation and a reached target at one test
     - If the writer is ahead of the head, the head is dropped and nothing else happens.
       If the writer is behind, its superframe is flushed and the head's time test goes
       on in the same cycle.
   * - Timestamp arriving at a full queue while the head leaves it
     - The queue counts as full. The new target is dropped and counted in
       CHANNEL_COUNTS_c.
   * - APB write during a channel's run
     - The core's copy changes within 10 pclk cycles and the new value is used from the
       point in the register map. Enables act at once. A disable stops the run as soon
       as the core's copy shows it, a sample already issued still goes out, and the
       following slots are idle. A new offset never moves the running superframe. It
       applies to the next head at its next test or at the end-of-superframe
       evaluation. A new mode, S or F applies from the next superframe that the writer
       takes.
   * - Two APB writes that form one value (SAMPLE_STEP, SUBSECOND_SCALE)
     - The core can see the first half updated before the second. Change these only
       while every channel is idle and no timestamp is in flight.
   * - CONTROL request bit written while it is pending
     - No effect. A write of 1 in the pclk cycle in which the acknowledgment arrives
       either starts a new request or is ignored, and the order is free. Read the bit
       back to know.
   * - CONTROL request written while the request bits realign after a reset
     - Kept, and issued with the first register copy to the core, a write taken at the
       edge at which the bits realign included (`Specification
       <specification.html#effect-of-each-reset-alone>`__).
   * - APB transfer whose setup phase falls in presetn
     - apb_pready is 0 while the reset lasts. After the release the transfer gets one
       wait state and then completes. A read returns the register's value after the
       reset, and a write takes effect.
   * - FIFO full
     - The parser finishes the packet, then holds mi_tready low until the record is in
       the FIFO. Nothing is lost.
   * - Target queue full
     - The new timestamp's target is dropped and counted in CHANNEL_COUNTS_c. The queue
       is unchanged.
   * - Record for a disabled channel
     - A timestamp is dropped and counted in CHANNEL_COUNTS_c. A frame-start record
       updates FRAME_STATUS_c. A record for a stream identifier of NUM_CHANNELS or more
       never reaches the core and counts as other in the parser.
   * - Seconds load and a PPS edge
     - The load is done at the first accepted edge that finds the request in the core's
       copy in cycle e + 1. A request written at least 10 pclk cycles before the edge's
       snap cycle is done at that edge. One written later is done at that edge or at
       the next accepted one, and the order is free. The seconds are the core copy's
       SECONDS_LOAD at that edge. A core reset cancels a pending request.
   * - PPS edge while the register copy is invalid
     - Ignored and not counted.
   * - ECC inject and IFFT or prefix writes
     - The mask goes to the first write of its kind from the cycle in which the core's
       copy shows the request. Which sample that is, against IFFT traffic, is free. A
       guard request stays pending until a run writes a prefix. A word overwritten
       before it is read gives no count.
   * - Reset asserted during a transfer
     - The interface's own reset (core_rst_n for ifft_ready, mi_rst_n for mi_tready,
       presetn for apb_pready) drops the ready at once, and no transfer is taken in
       that cycle or later until the reset ends. core_rst_n drops mi_tready after the
       next rising edge of mi_clk, and a beat taken at that edge is taken whole. A
       record that the core pops at the first rising edge of core_clk after an
       assertion of mi_rst_n is popped whole and becomes a target.
   * - Two resets at once
     - The effects add, because every synchronizer ANDs the raw resets it takes. The
       resets may be released in any order. Each domain leaves reset two of its own
       clock edges after the last raw reset that reaches it ends, and the core's
       register copy is valid only after a transfer that starts once both core_rst_n
       and presetn are released.
