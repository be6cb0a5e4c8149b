========================
Fujara-SFN specification
========================

Fujara-SFN takes four DVB-T2 channels from the IFFT, holds each one until its
single-frequency-network emission time, resamples it onto the site's time base,
inserts the guard interval and sends the samples south on three source-synchronous
lanes. A transmitter-site exciter carries 16 channels in four of these blocks. Each
block sits between the IFFT on its west edge and the transmit I/O on its south edge,
and the frame builder's 256-bit bus crosses it from west to east.

The block is one flat ASAP7 partition, ``fujara_sfn``, with a 1.0 GHz core clock, 24
fakeram7_2048x39 macros and about 94,000 placed cells in the corrected plan of
Floorplan, Size (the requirements' first estimate was about 50,000). Every channel runs at 64/7 MS/s,
the sample rate of an 8 MHz channel (ETSI EN 302 755, section 9.5), and the block emits
36.6 MS/s in all. FFT sizes from 1K to 8K and the seven guard fractions of ETSI EN 302
755, section 9.7, are accepted in any combination.

This document describes how the block works, how it is laid out and how it has been
verified. The ports, registers and word formats, and the outcome wherever two requests
meet, are in `Interface <interface.html>`__. What the chip's top level needs is in
`Integration notes <integration.html>`__.


Units
=====

The channel count is the parameter ``NUM_CHANNELS``. It is 4, and 3 is also accepted,
at six macros a channel. Cell counts are estimates until the block is synthesized as a
whole.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 46 10

   * - Unit
     - Instance
     - Clock
     - Function
     - Cells
   * - ``sfn_t2mi_parser``
     - ``u_parser``
     - mi_clk
     - AXI4-Stream framing, T2-MI header, CRC-32 at 64 bits a beat. Keeps timestamp
       and L1-current packets and counts every packet.
     - 3,000
   * - ``sfn_async_fifo``
     - ``u_fifo``
     - mi_clk to core_clk
     - Eight records in flops, Gray-coded pointers.
     - 1,500
   * - ``sfn_time_base``
     - ``u_time_base``
     - core_clk
     - PPS synchronizer and acceptance test, cycles-per-second count, serial divider
       for the increment, seconds load, 32-bit seconds and 64-bit fraction.
     - 3,500
   * - ``sfn_emission``
     - ``u_emission``
     - core_clk
     - For each channel, a queue of four targets, the match test, drops, superframe
       reconciliation, the run state and the sample sequence.
     - 3,000
   * - ``sfn_delay_buffer``
     - ``u_delay``
     - core_clk
     - IFFT handshake, writers, SEC-DED encoding, bank addressing and release window.
       Four reads a cycle, a 4:1 channel select for each bank, four decoders.
     - 5,000
   * - ``sfn_farrow``
     - ``u_farrow``
     - core_clk
     - Complex cubic interpolator shared by the four channels, one issue per channel
       every 80 cycles.
     - 16,000
   * - ``sfn_rate_loop``
     - ``u_rate_loop``
     - core_clk
     - Time and due-time comparisons, the due time of each channel's next sample, the
       end-of-superframe window, and the residual delay mu with its square and cube.
     - 4,500
   * - ``sfn_guard_inserter``
     - ``u_guard``
     - core_clk
     - Guard halves of each channel, prefix write, tail read and the word contents.
     - 2,500
   * - ``sfn_lane_tx``
     - ``u_lane_tx``
     - core_clk
     - Word assembly and parity, three serializers and the fwd_clk divider.
     - 700
   * - ``sfn_apb_regs``
     - ``u_apb``
     - pclk
     - Registers, their copy to core_clk, and the status and counters coming back.
     - 3,500
   * - ``sfn_bus_pipe``
     - ``u_bus_pipe``
     - core_clk
     - Frame builder bus, 257 bits through two flop stages.
     - 600

Synthesized on its own, ``sfn_farrow`` has 13,561 cells, of which 1,009 are flops.

Memories, clock gates and synchronizers sit behind wrappers: ``sfn_sram_2048x39``,
``sfn_clock_gate`` (ICGx1_ASAP7_75t_R with SE tied to scan_en), ``sfn_sync`` (two
flops), ``sfn_reset_sync`` (two DFFASRHQNx1_ASAP7_75t_R) and ``sfn_cdc_bundle`` (a
toggle handshake for a word of register or status bits). ``sfn_secded_encode`` and
``sfn_secded_decode`` hold the error-correcting code.

The logic comes to about 42,000 cells. Hold buffers at the macro inputs (about five on
each of the 52 inputs of 24 macros, some 6,200 cells, an estimate from the macros'
typical-only Liberty), the clock tree and timing repair bring the placed count to about
50,000. No flop outside the reset synchronizers has an asynchronous reset, because no
ASAP7 scan flop has one. Control flops take a synchronous reset, and data registers
have none.


Data path
=========

Writing the delay buffer
------------------------

Each channel has four delay macros, one per bank. Sample j of a symbol is stored in
bank j mod 4 at address j div 4, as the 39-bit word {check[6:0], I[15:0], Q[15:0]}, so
the Farrow can read four neighboring samples in one cycle. A channel holds the useful
part of one 8K symbol (8,192 samples, 2,048 words a bank).

A channel's writer either waits or writes a superframe. While it waits, it takes
samples and discards them until one carries ifft_superframe_start. That sample is
written as position 0 of symbol 0, and its ifft_symbol_start is not checked. With it
the writer latches the superframe index (ifft_superframe_idx), the FFT size N, the guard
length G, the symbol count S and the frame length F from the core's register copy. A
register change therefore reaches the input at the next superframe start.

The writer then expects S symbols of N samples. ifft_symbol_start must be 1 exactly at
position 0 of each symbol, and ifft_superframe_start must stay 0 inside the superframe.
The sample after the last one of symbol S-1 must carry both flags, and it starts the
next superframe at once.

A sample that breaks these rules is an input error and adds one to CHANNEL_COUNTS_c. It
is discarded, even when it carries ifft_superframe_start, and the writer goes back to
waiting. What happens to the writer's superframe depends on where the error falls:

* Inside the superframe, the superframe is flushed. If it is being emitted, the run
  stops at the channel's first test cycle that comes two or more cycles after the edge
  that took the sample.
* At the boundary after symbol S-1, nothing is flushed. The completed superframe goes
  on being emitted.

A flush takes precedence over a sample taken in the same cycle. The sample is
discarded, a superframe start included, and it is not counted. The emission control
flushes a writer only in cycle m + 3 of a test of that channel, and ifft_ready[c] is
low in cycle m + 2, so no sample of the channel is taken at the edge that begins cycle
m + 3. A flush and a sample therefore meet only when the channel is being disabled.

The writer holds its superframe from the sample that starts it until a flush, an input
error or the next superframe start. A superframe whose last sample has been written is
still held. The index comparison of the emission control uses this, while a match or an
adjoining superframe also needs symbol 0 complete and not yet read.

Release rule
------------

A delay position may be written for the next symbol only after the last read that taps
it. The writer is at most one symbol ahead of the reader. Once a symbol is complete, the
writer takes nothing more until the reader has issued that symbol's first prefix
sample. While the reader works through symbol s, position j of the next symbol is free
once head sample j+1 of symbol s has been read, and every position is free once the
head of symbol s is complete. When head sample j+1 is issued at test m, position j is
free for a sample presented from cycle m + 5 on. The prefix samples and head sample 0
tap positions 0 and 1 across the wrap, and nothing of the next symbol is free until
head sample 1 has been read. While the channel is idle the writer fills symbol 0 of its
superframe and then waits.

If a run stops at test m, the rule stays in force until the emission control has
stopped the read, and every position is then free for a sample presented from cycle
m + 6 on. ifft_ready[c] follows the rule cycle by cycle,
and the conditions that hold it low are listed in `Interface
<interface.html#ifft-input>`__.

Reading and interpolation
-------------------------

A symbol is emitted as G prefix samples y(N-G) to y(N-1), then N-G head samples y(0)
to y(N-G-1), both computed by the Farrow from the delay buffer, then G tail samples
read back from the guard memory. Sample y(p) is interpolated at position p + mu from
the taps x(p-1), x(p), x(p+1) and x(p+2), with positions taken modulo N. Interpolation
at the prefix therefore uses the same neighbors as at the end of the useful part.

The Farrow evaluates a Catmull-Rom cubic, for I and Q alike, and the integer formula
below defines its result bit for bit. With the taps
xm1, x0, x1 and x2 as signed 16-bit values, and mu, mu2 and mu3 as unsigned 16-bit
fractions of a sample::

   a1 = x1 - xm1
   a2 = 2*xm1 - 5*x0 + 4*x1 - x2
   a3 = -xm1 + 3*x0 - 3*x1 + x2
   s  = a1*mu + a2*mu2 + a3*mu3
   y  = x0 + floor((s + 2^16) / 2^17), saturated to -32768 .. 32767

With mu = 0 the output equals x0. ``sfn_farrow`` takes its inputs at one clock edge and
gives the result after the sixth edge that follows (FARROW_LATENCY = 6).

Guard ping-pong
---------------

Every prefix sample is also written, with its own check bits, into a guard half of
the channel at addresses 0 to G-1. The half is the symbol's index within its superframe
modulo 2, so every superframe starts in half 0, an adjoining one included. The tail
reads the same addresses back and therefore equals the prefix to the bit. Each half
holds the longest guard, 2,048 samples (a quarter of 8K).

A channel issues at most one sample every 80 cycles, in the order prefix, head, tail.
A tail sample reads its half at edge m + 13 and a prefix sample writes its half at edge
m + 18. Every tail read of a symbol therefore comes before the first prefix write of
the next symbol, whichever half that write uses. When S is odd, the last symbol of a
superframe and the first of an adjoining one both use half 0, which is safe for the same
reason. A single half per channel would also be safe. The pair is kept because the
requirements place one ping-pong pair per channel.


Slot schedule
=============

A slot counter, slot_count, runs from 0 to 79. It is 0 in the first cycle after the
core reset is released and counts every cycle. Every channel owns one 40-bit word in
each 80 cycles. Lane 0 carries channel 0's words from slot_count 0 and channel 1's from
40, and lane 1 carries channel 2's from 20 and channel 3's from 60. The frame lane's
words start with lane 0's.

Each channel decides the content of a word in its test cycle m, 19 cycles before the
word starts, at slot_count 61, 21, 1 and 41 for channels 0 to 3. A word carries a sample
(valid = 1) or is idle (valid = 0). The shared control gives each channel a window of 20
cycles, from m - 2 to m + 17, and the windows follow in the order of channels 2, 1, 3
and 0. Each channel is offered 12.5 million slots a second against 9.142857 million
samples, so on average 128 slots in every 175 carry a sample. The lanes carry 50
million data words a second in all.


Pacing and emission
===================

Pacing against the time base
----------------------------

Every sample of a run has a due time on the site's time base. The first sample is due
at the channel's target, and each later sample one sample period after the one before,
D(k+1) = D(k) + STEP. STEP is the SAMPLE_STEP register, 7/64 us by default, in units of
2^-64 s, and it is read at each emission. In each test cycle m of a running channel the
next sample k is emitted if the time base has reached its due time, T(m) >= D(k), and
the slot is idle otherwise. At most one sample goes out in a slot, and a channel that
has fallen behind catches up by using the slots that would otherwise be idle. Times,
targets and due times are 96-bit values modulo 2^96 and are compared unsigned, and the
seconds wrap modulo 2^32.

STEP must be at least 107 ns, which covers bandwidths up to 8 MHz. A head that lies
beyond D(K) + STEP/2 at the end of a superframe is tested again from IDLE 80 cycles
later as a first test, and with 1.5 STEP below 160 ns its target can already have passed
by then, so it is dropped.

The time base must not reach the wrap of the seconds in service, so SECONDS_LOAD and the
timestamps must keep it below 2^32 s (the seconds since 2000 reach 2^32 in 2136).
Across the wrap the comparisons fail. A due time in the last test period before the
wrap is not reached until the next wrap, so the run issues nothing until a disable. A
window D(K) +- STEP/2 across the wrap holds no target, a target just past the wrap
counts as passed, and due times that wrap before the time base are emitted in every
slot.

Because the comparison is made against the time base, the emitted rate follows the
time base and not the core clock. A core clock that runs fast or slow against PPS only
moves the idle slots. The time base follows PPS within its acceptance window (50 ppm
by default), which covers the required 20 ppm.

Deviation from the rate loop
----------------------------

The requirements describe a loop for each channel that tracks the rate against the time
base, and they list loop gains among the APB registers. The block deviates from this. It
has no such loop and no gain register. Its pacing compares the due time of the next
sample with the time base, and it keeps no state beyond that due time. The time base is
already disciplined by PPS and its increment is measured again every second. At the
nominal rate every sample goes out at the first test cycle at or after its due time,
with no settling time and no steady-state error. A loop gain would have nothing to
correct and would only add a setting that can be wrong. The rate run checks the result
at +20, 0 and -20 ppm (Verification).

Targets and the match
---------------------

Each channel keeps up to four targets in arrival order. A target comes from a T2-MI
timestamp, and its value is the timestamp plus the channel's offset. The core
multiplies the subseconds by SUBSECOND_SCALE one bit a cycle, and how long a record
takes to become a queued target is given in `Interface
<interface.html#timestamps-and-targets>`__.

The head target and OFFSET_c that test cycle m uses are those of cycle m - 7, because
the 96-bit sum is formed 16 bits a cycle before the test. A channel is IDLE or RUN, and
a test cycle counts as a test only while the channel is enabled. The enables read 0 in
the core while its register copy is invalid.

In IDLE, each test first reconciles the head with the writer when the writer holds a
superframe whose index w differs from the head's index h. The channel forms d = (w -
h) mod 16:

* For d from 1 to 7 the writer is ahead. The head is dropped, and nothing else happens
  at that test.
* For d from 8 to 15 the writer is behind, and its superframe is flushed. The test of
  the head goes on in the same cycle as described below.

Then, while T(m) < target, the test only ends the head's first-test status. Once T(m)
>= target:

* If this is the head's first test, the target has passed and is dropped.
* Otherwise, if the time is valid, the register copy is valid and the writer holds
  superframe h with symbol 0 complete and not yet read, the channel matches.
* Otherwise the target is dropped together with its superframe, and the writer is
  flushed if it holds superframe h.

A head has its first-test status when it reaches the head of the queue and again when
a run ends. A sample taken at the rising edge that begins cycle t counts for the tests
in cycles after t. At a match the head is consumed, the channel enters RUN, and sample 0
goes into the slot of this test cycle. Every dropped target adds one to
CHANNEL_COUNTS_c.

Running a superframe
--------------------

In RUN, samples follow their due times. At the test where the first prefix sample of a
symbol is due, the whole symbol must be in the delay buffer. If it is not, the input has
fallen behind. This underrun is counted as an input error, the slot carries an idle
word, the run stops, the writer is flushed and the channel returns to IDLE.

When the last tail sample of a superframe is issued at test m, with D(K) the due time
of the sample after it, the head target is evaluated once. The evaluation uses the head
and offset taken for that test and is settled in cycle m + 17, and it judges the writer
in that cycle. Symbol 0 completed by a sample taken at edge m + 16 therefore adjoins,
and one completed at edge m + 17 does not. STEP/2 is STEP shifted right by one bit.

* If there is no head, or the writer does not hold superframe h with symbol 0 complete
  and not yet read, the run ends.
* If target < D(K) - STEP/2, the head is dropped and the run ends.
* If D(K) - STEP/2 <= target <= D(K) + STEP/2, the superframes adjoin. The head is
  consumed and the run continues into the writer's superframe with the same mu and due
  times, with no new match and no new residual.
* If target > D(K) + STEP/2, the run ends and the head is tested again from IDLE, as a
  first test.

The writer's superframe at that point is always another than the one just emitted,
because that one has been read completely.

A superframe with a larger FFT size adjoins only if its symbol 0 is complete in time.
The release rule frees the positions at and above the running N_old only once the last
head is complete, so N_new - N_old + G_old samples of the next symbol 0 must arrive
while the last G_old tail samples go out. With a short guard that cannot happen. For
1K with guard 1/128 followed by 2K, 1,032 samples would have to arrive in 875 cycles.
The evaluation then ends the run, and the next superframe is dropped at its first test,
or matched later if its symbol 0 is complete by then. A superframe with a smaller or
equal FFT size always adjoins in this respect.

Stops
-----

A run can also stop before the end of its superframe:

* A disable acts as soon as the core's copy shows it. The run stops, the queue is
  cleared without counting, and the writer is flushed and waits.
* An input error inside the superframe being emitted stops the run at the channel's
  first test cycle that comes two or more cycles after the edge that took the sample.
* An underrun stops it at the test that finds it.

A stopped run issues no further sample. A sample already issued, at most one per
channel, still goes out as a valid word, and the following slots of the channel are
idle.

Residual delay
--------------

Because the match is tested once in 80 cycles, the time base has passed the target by
up to 80 ns when it is found. This residual sets a fractional delay mu, taken at the
match and kept for every sample of the run, adjoining superframes included::

   d   = bits [59:28] of T(m) - target
   mu  = min(65535, floor(d * SAMPLE_RATE / 2^20)), and 65535 if T(m) - target >= 2^60
   mu2 = floor(mu * mu / 2^16)
   mu3 = floor(mu2 * mu / 2^16)

d is the residual in units of 2^-36 s (about 15 ps), and mu is in units of 2^-16 of a
sample. SAMPLE_RATE is read at the match. The limit of 2^60 (1/16 s) covers a match far
behind its target, for example after a seconds load. mu is never taken from the pacing
phase at a symbol start. The phase differs between symbols whenever a symbol is not a
whole number of 128-sample pacing periods (an 8K symbol with guard 19/256 has 9,408
samples, 73.5 periods), and every second symbol would then be shifted by part of a
sample.

Emission pipeline
-----------------

The first bit of a superframe started by a match is on its lane exactly L = 19 cycles
after the test cycle m, at every offset, mode and channel. Every stage is a register
loaded at a fixed edge, and no stage depends on the data or the timing of the match.
Edge m + k is the rising edge that begins cycle m + k.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Register loaded
     - Unit
   * - m - 6
     - Head target and OFFSET_c of cycle m - 7
     - ``u_emission``
   * - m - 5 to m - 2
     - Offset added to the upper 64 bits of the target, 16 bits an edge
     - ``u_emission``
   * - m
     - Target for the test
     - ``u_emission``
   * - m + 1
     - T(m) compared with the target and the due time in six 16-bit chunks, and the
       tested channel's state selected
     - ``u_rate_loop``, ``u_emission``
   * - m + 2
     - Chunk results combined, and the sample's position, bank addresses and flags
       derived
     - ``u_rate_loop``, ``u_emission``
   * - m + 3
     - Decision (emit, match, drop, flush)
     - ``u_emission``
   * - m + 4
     - Tap addresses and enables beside the four banks
     - ``u_delay``
   * - m + 5
     - Macro read
     - macro
   * - m + 6
     - Channel selected 4:1 and read data captured beside each bank
     - ``u_delay``
   * - m + 7
     - Read data carried toward the Farrow
     - ``u_delay``
   * - m + 8
     - Taps put in the order xm1, x0, x1, x2
     - ``u_delay``
   * - m + 9
     - SEC-DED decode and correction
     - ``u_delay``
   * - m + 10
     - Farrow input (taps, mu, mu2, mu3)
     - ``u_farrow``
   * - m + 11 to m + 15
     - First differences, coefficients, partial products, carry-save sum, integer
       result
     - ``u_farrow``
   * - m + 16
     - Rounded and saturated result
     - ``u_farrow``
   * - m + 17
     - Word contents (a tail sample comes from its guard half), and a prefix sample's
       write to its guard half, which the macro takes at m + 18
     - ``u_guard``
   * - m + 18
     - Word with parity loaded into the serializer
     - ``u_lane_tx``
   * - m + 19
     - Bit 39 in the lane flop beside the pins
     - ``u_lane_tx``

In parallel, ``u_rate_loop`` forms mu from the same comparison, with d at edge m + 2,
mu at m + 5, mu2 at m + 7 and all three at m + 9, ready for the Farrow's input at
m + 10. For a running channel it passes the mu kept from the match instead. The due
time of the next sample is stored at edge m + 11, and the end-of-superframe window is
settled in cycle m + 17. A tail sample reads its guard half at edge m + 13 and reaches
the word register at m + 17 through its own capture, transport and decode stages.

Because the match happens in the slot that carries sample 0, the first slot after a
match is never idle, whatever the phase of the pacing. The frame lane's flags for that
word are described in `Interface <interface.html#frame-word>`__.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Macros
     - Instance
     - Role
   * - 16
     - ``u_delay.bank[b].chan[c].u_sram.u_macro`` (b, c = 0 to 3)
     - Bank b of channel c's delay buffer, 2,048 words
   * - 8
     - ``u_guard.chan[c].half[h].u_sram.u_macro`` (h = 0, 1)
     - Guard half h of channel c, 2,048 words

All 24 are fakeram7_2048x39: single port, 2,048 words of 39 bits, a read latency of one
cycle, 20.33 x 166.6 um, with every pin on one long edge on M4. Read data occupy the
lower 68 um of that edge, write data, address and controls lie above them, and the clock
pin is at the top. The macros block M1 to M4. Their Liberty view is typical only, so
the SDC derates them by 10%, and every figure that rests on that view is an estimate.

Channel c's four delay macros are read together at edge m + 5 of every test that issues
a prefix or head sample. A sample presented in cycle t is taken at edge t + 1 and
written at edge t + 3. ifft_ready[c] is therefore low in cycle m + 2 (`Interface
<interface.html#ifft-input>`__), and a write never meets a read on a macro. The other
channels write their own macros. A guard half never sees a read and a write in one
cycle either (Guard ping-pong).

Every stored word carries seven check bits of a (39,32) Hsiao code. A single error is
corrected and counted, and a double error is counted and the data passed as read. The
four delay decoders and the guard decoder can each report an error in the same cycle,
and ECC_COUNTS adds them all. The code matrix, and the outcome of each error-injection
mask, are given in `Interface <interface.html#sec-ded-code>`__.

Each macro is taken at 3 mW when accessed every cycle (an estimate, since the abstract
model has no power). At the nominal rate a delay macro takes 2.29 million writes and at
most 9.14 million reads a second, about 1.1% of cycles, and a guard half with a 1/4
guard about 0.2%. The 24 macros then draw about 0.6 mW together. The workload run
measures the real access rates.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 38

   * - Clock
     - Source
     - Period
     - Use
   * - core_clk
     - Port on the north edge, from the chip PLL
     - 1.0 ns
     - All core logic and the 24 macros
   * - fwd_clk
     - Generated on the port fwd_clk, core_clk divided by two on its falling edges
     - 2.0 ns
     - Forwarded with the lanes
   * - mi_clk
     - Port on the north edge, from the network MAC
     - 6.4 ns
     - Parser and FIFO write side
   * - pclk
     - Port on the north edge
     - 10 ns
     - APB registers

core_clk, mi_clk and pclk are asynchronous to one another. Setup uncertainty is 3% of
each period and hold uncertainty 8 ps. fwd_clk comes from one falling-edge flop that
is reset to 0 and toggles on every falling edge of core_clk, and each of its edges
falls in the middle of a lane bit.

Every crossing between clocks follows one of the schemes below. Each is constrained
with ``set_max_delay -ignore_clock_latency`` of at most one period of the destination
clock and ``set_false_path -hold``.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Crossing
     - Clocks
     - Scheme
   * - T2-MI records
     - mi_clk to core_clk
     - Asynchronous FIFO, eight entries, Gray pointers through ``sfn_sync``. The read
       side takes its data straight from the storage flops, so that path needs the
       same bound.
   * - Register copy
     - pclk to core_clk
     - ``sfn_cdc_bundle``, data held while a toggle passes ``sfn_sync``
   * - Core status
     - core_clk to pclk
     - ``sfn_cdc_bundle``
   * - Parser status
     - mi_clk to pclk
     - ``sfn_cdc_bundle``
   * - pps_in
     - asynchronous to core_clk
     - ``sfn_sync``, then an edge detector
   * - Resets
     - raw inputs to every domain
     - ``sfn_reset_sync``, taken asynchronously, asserted and released on edges of the
       domain's clock


Resets
======

The three resets, core_rst_n, mi_rst_n and presetn, are active low and may be asserted
at any time. Each passes a two-stage ``sfn_reset_sync`` in every clock domain that it
reaches. The first stage is cleared by the raw reset at once, and the second stage
samples it, so the output falls after the first rising edge of the domain's clock that
follows the assertion (after the second, if that edge meets the first stage's change)
and rises on the second edge after the release. The synchronizers AND the raw resets
as below, and every other flop that has a reset takes it synchronously from one of
their outputs. Because an output changes only after an edge of its own clock, every
register behind it, and every register of another reset that its logic reaches, sees
the reset from the same edge.

Each ready port also has a synchronizer of its own, taking only its interface's reset,
whose second stage is preset by the raw reset as well. Its output falls at once and
gates that port alone. It also keeps the path to ifft_ready out of the core reset's
buffer tree. There are twelve synchronizers in all.

.. list-table::
   :header-rows: 1
   :widths: 14 12 28 46

   * - Reset
     - Clock
     - Raw inputs
     - Resets
   * - core
     - core_clk
     - core_rst_n
     - All core logic, the bus pipe's valid, the lanes and the divider
   * - ready (at once)
     - core_clk
     - core_rst_n
     - The gate of ifft_ready
   * - core_mi
     - core_clk
     - core_rst_n, mi_rst_n
     - FIFO read side
   * - core_p
     - core_clk
     - core_rst_n, presetn
     - Register copy on the core side, status source
   * - mi
     - mi_clk
     - mi_rst_n
     - Parser
   * - mi_ready (at once)
     - mi_clk
     - mi_rst_n
     - The gate of mi_tready
   * - mi_core
     - mi_clk
     - mi_rst_n, core_rst_n
     - FIFO write side, the parser's waiting record, and mi_tready
   * - mi_p
     - mi_clk
     - mi_rst_n, presetn
     - Parser status source
   * - p
     - pclk
     - presetn
     - APB registers and apb_pready
   * - p_ready (at once)
     - pclk
     - presetn
     - The gate of apb_pready
   * - p_core
     - pclk
     - presetn, core_rst_n
     - Register copy source, realignment of the request bits, core status copy
   * - p_mi
     - pclk
     - presetn, mi_rst_n
     - Parser status copy

Effect of each reset alone
--------------------------

core_rst_n alone
   Every core unit returns to its reset state. Queues are empty, channels are idle, the
   delay and guard contents are forgotten, and the time base restarts from zero, not
   valid, with its increment at floor(2^64 / 10^9). The FIFO is emptied on both sides,
   and a record that the parser had finished but not yet pushed is lost. The core's
   register copy is invalid until a fresh copy arrives from the APB side. Until then
   every ifft_ready is low, no PPS edge is acted on and no match is tested. The writers
   take input only from a superframe start, which realigns the symbol count. The APB
   registers keep their values, and the status that APB reads returns to zero until
   the first status transfer. Pending CONTROL requests are cancelled, because the
   request bits are realigned to the core's acknowledge bits, which the reset cleared,
   before the next copy is sent. The parser is not reset. mi_tready falls after the
   first rising edge of mi_clk that follows the assertion, so a beat taken at that edge
   is taken by the parser as well, and the packet goes on once the reset ends.

mi_rst_n alone
   The parser and both sides of the FIFO are reset, and records not yet popped are
   lost, a record waiting for room in the FIFO included. Targets already queued in the
   core are kept, and a timestamp that the core has popped, one still being multiplied
   included, becomes a target as usual. The FIFO's read side shows its records up to
   the first rising edge of core_clk after the assertion (the second, if that edge
   meets the synchronizer's first stage), so a record popped at that edge is popped
   whole and becomes a target, and none is shown after it. The rest of a packet cut by
   the reset arrives as a packet of its own and is counted once, as a length error
   unless its bytes happen to give a matching length. The parser counters return to
   zero.

presetn alone
   Every APB register returns to its reset value, which disables every channel. The
   core's copy goes invalid at the second rising edge of core_clk after the assertion
   (the third, if the first meets the synchronizer's first stage), because core_p takes
   presetn, so in the core every run stops, every queue is cleared and every writer
   waits. A sample that ifft_ready takes up to that edge is not kept. The copy of the
   reset values follows as after any write. The request bits are realigned to the core's
   acknowledge bits first, so the reset neither creates nor repeats a request. Counters
   kept in the core and in the parser are not cleared. APB reads them as zero until the
   first status transfers arrive, and as their kept values afterwards. You must program
   the registers again, because the time base judges PPS edges against the reset values
   until you do.

After a reset of core_rst_n or presetn, the register copy is sent to the core only
after the first status transfer has come back from it, and its validity returns with
the third. STATUS[1] is therefore set at the eleventh rising edge of pclk after the
later release, or up to four edges later when the synchronizers resolve late. The
interval for requests begins when p_core reaches the request bits, at the second rising
edge of pclk after core_rst_n is asserted (the third, if the first meets the
synchronizer's first stage), and ends at the edge at which the request bits realign,
the sixth rising edge of pclk after the later release when the synchronizers resolve
at once. Every request written in the interval from the next edge on is kept and issued
with the copy, one written while core_rst_n is still asserted or at the realignment
edge included. A request pending before the interval is cancelled.

No port accepts a transfer while the logic behind it is in reset. ifft_ready is ANDed
with the ready synchronizer's output, mi_tready with mi_ready and apb_pready with
p_ready, so each ready falls as soon as its interface's own reset is asserted.
mi_tready is also ANDed with mi_core and apb_pready with p. A reset of another
interface therefore acts on a ready only after a rising edge of the ready's clock, like
any output of the block. The first access after a reset is
handled. An APB transfer that starts in the first pclk cycle after p releases has zero
wait states, and one that started during the reset completes with one wait state and
correct data (`Interface <interface.html#registers>`__). The IFFT sees ready only once
the register copy is valid.

Minimum length
--------------

Every reset must stay asserted for at least 40 ns. The slowest clock that any of the
three reaches is pclk (10 ns), through p, p_core or p_mi. A pulse of four pclk periods
contains four rising edges of pclk at any phase. One edge brings the assertion through
the synchronizer, or two if the first meets its first stage's change, and one more
clears the registers behind it. The fourth covers the unknown phase of the
assertion. The faster domains see more edges in
the same time. Releases need no order, and each domain leaves reset two of its own
clock edges after the last raw reset that reaches it ends.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Conditions
   * - func
     - core_clk 1.0 ns, fwd_clk 2.0 ns, mi_clk 6.4 ns, pclk 10 ns. scan_en is 0.
   * - shift
     - Every clock port at 10 ns and fwd_clk at 20 ns. scan_en is 1, and the three
       resets are held inactive.

Each mode has its own SDC, ``constraints/fujara_sfn_func.sdc`` and
``constraints/fujara_sfn_shift.sdc``, and both are timed at SS and FF.


Scan
====

Scan has eight chains, chain k running from scan_in[k] to scan_out[k]. Chains 0 to 5 are
on core_clk, chain 6 on mi_clk and chain 7 on pclk. The ports are on the north edge.
The flow swaps flops for scan flops and stitches the chains by location after placement,
and the RTL carries the scan ports with scan_out tied to 0. Once the clock trees are
built, the tree stage stitches the chains again so that neighbours in a chain share a
clock leaf, the buffer or clock gate that drives their CLK pins. The core flops are split
into six sectors around the scan ports a leaf at a time, so the six core chains differ in
length by at most one flop. Each chain visits its leaves out from the ports and back, and
the flops of each leaf in turn. Buffers that fed only the old scan connections are
removed, and the new nets are repaired.

Every chain ends on a flop that the resets clear, so that scan_out is known after reset
in functional mode. A flop counts as cleared when its D input is a constant and every
clock gate above it is enabled, with the three resets asserted, scan_en at 0 and every
other register, macro and input unknown. Where it can, the flow picks an end flop whose
next state after reset depends only on ports and on other cleared flops. The chain trace
of the finish stage fails if a chain leaves its clock, or ends on a synchronizer's first
stage or on a flop that the resets do not clear.

Each chain stays on one clock and on rising edges, so no lockup latch is needed. The
falling-edge divider flop and the 24 flops of the twelve reset synchronizers stay out
of the chains, and no chain ends on the first stage of a synchronizer. Clock gates are
ICGx1 with SE tied to scan_en, which lets every gated register shift. ASAP7's scan flop
has only an inverted output. A chain may therefore invert, and the scan flush test
accounts for it.


Floorplan
=========

Size
----

The requirements estimate about 50,000 placed cells, the bus's 512 flops included. The
block is larger for the same function. Synthesis of the frozen RTL gives 83,486 cells in
the units below, or 83,457 standard cells and the 24 macros once the netlist is flattened.
Release 1.0 (run release-1.0) places 88,983 cells without fill and taps, and route-2
placed 110,957. Most units cost more than their estimates because of the widths of the
time arithmetic and the pipelining that each needs at 1.0 GHz, and the routed count adds
hold buffers to that (888 in release-1.0, over 22,000 in route-2).

The counts below are those of the synthesis of route-2 (``reports/synth_units.txt`` of
the build), before the flops are swapped for scan flops. The ASAP7 flops that the flow
may use have only an inverted output, so a flop whose value is used true also takes an
inverter. The bus pipe shows this plainly, with 514 flops and 514 inverters.

.. list-table::
   :header-rows: 1
   :widths: 16 9 10 8 9 48

   * - Unit
     - Estimate
     - Synthesized
     - Flops
     - Area (um2)
     - What the cells pay for
   * - ``u_farrow``
     - 16,000
     - 20,793
     - 967
     - 2,362.0
     - I and Q each sum three products (a1 by mu, a2 by mu2, a3 by mu3) and x0 as 50
       partial-product rows of 37 bits, which 3:2 compressors reduce to two. A register
       set follows every stage so that each fits in 1 ns. The unit holds 3,147 XOR and
       XNOR cells and 883 majority cells, and it is shared by the four channels.
   * - ``u_rate_loop``
     - 4,500
     - 14,499
     - 1,357
     - 1,745.9
     - Four 96-bit due times and a 96-bit accumulator that steps them. The time is
       compared with the target and the due time in six 16-bit chunks. The residual is
       multiplied by the 24-bit SAMPLE_RATE as 24 rows of 56 bits in carry-save form,
       and mu2 and mu3 take two more 16 x 16 products, because no carry may run through
       a whole product in one cycle.
   * - ``u_emission``
     - 3,000
     - 12,976
     - 2,910
     - 1,788.2
     - Four queued targets a channel, each of 100 bits (superframe index and 96-bit
       time), which take 1,600 flops. The subsecond product is formed in four 16-bit
       segments, and the offset is added in 16-bit chunks. Each channel keeps its read
       position, symbol and frame counts and guard address.
   * - ``u_time_base``
     - 3,500
     - 10,166
     - 1,192
     - 1,192.4
     - A 96-bit time accumulator in 32-bit words with look-ahead carries. The increment
       is held three cycles ahead (three 64-bit registers and two 33-bit pair sums). A
       serial divider forms the 64-bit increment with both outcomes of its low part in
       every step. Two 34-bit cycle counts are compared with four acceptance windows in
       17-bit halves.
   * - ``u_apb``
     - 3,500
     - 8,661
     - 2,466
     - 1,270.6
     - The 538 bits of the register copy are held three times, in the registers, in
       the crossing's holding register and in the core's copy. The 334 bits of status
       and the 64 bits of parser counters are held twice. The rest is the read
       multiplexer and the access decode.
   * - ``u_delay``
     - 5,000
     - 8,135
     - 1,320
     - 1,032.9
     - Four writers with SEC-DED encoders, an address register beside each of the 16
       macros, and the 156-bit read path through capture, channel select, transport,
       tap order and four SEC-DED decoders, one register stage each.
   * - ``u_parser``
     - 3,000
     - 3,514
     - 270
     - 415.3
     - CRC-32 over 64 bits a beat (583 XOR and XNOR cells), header decode and the
       outcome counters.
   * - ``u_guard``
     - 2,500
     - 1,602
     - 328
     - 218.0
     - Prefix encoding, one address and data register for the eight guard macros, the
       tail's capture, transport and decode, and the word contents.
   * - ``u_fifo``
     - 1,500
     - 1,552
     - 558
     - 255.8
     - Eight 66-bit records in flops and the Gray-coded pointers.
   * - ``u_bus_pipe``
     - 600
     - 1,030
     - 514
     - 172.7
     - 257 bits through two flop stages, with an inverter after each flop.
   * - ``u_lane_tx``
     - 700
     - 531
     - 133
     - 78.6
     - Word assembly and parity, three serializers and the fwd_clk divider.
   * - Ten ``sfn_reset_sync`` and the top
     -
     - 27
     - 20
     - 8.7
     - Two flops a synchronizer, and seven cells of glue.
   * - Total
     - 43,800
     - 83,486
     - 12,035
     - 10,540.6
     -

From synthesis to the routed block the count grows by a third. The table gives the cells
of route-2's database after each stage, counted by the names that each step gives its
cells. Taps, fill and macros are left out.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Stage
     - Added
     - Cells
     - What was added
   * - Synthesis
     -
     - 83,457
     - The flattened netlist, with 12,018 flops and 83 clock gates
   * - Placement
     - 2,415
     - 85,872
     - Timing-driven placement rebuilds the synthesized buffer trees (3,916 synthesized
       buffers out, 5,303 buffers in). 440 port buffers, fwd_clk's output buffer, 551 buffers on long
       wires and slew, and 36 tie cells, one for each constant input, are added.
   * - Scan
     - 150
     - 86,022
     - The flops are swapped one for one. Eight buffers on the scan inputs, and 150 for
       long wires and slew, are added and eight tie cells are removed.
   * - Clock tree and repair
     - 23,110
     - 109,132
     - 20,971 hold buffers. The clock tree takes 2,127 cells (1,133 buffers, 812 dummy
       loads, 84 delay buffers, 89 memory and branch buffers, five buffers on long clock
       wires and four cells of the lane cluster). One clock gate is cloned, and 11 more
       repair buffers are added.
   * - Routing and repair
     - 1,825
     - 110,957
     - 1,760 hold buffers, and buffers for setup, slew and long wires
   * - Finish
     - 0
     - 110,957
     - Fill only

In the routed block the cells are shared out as follows.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Cells in route-2
     - Cells
     - Area (um2)
     - Share of area
   * - Logic kept from synthesis
     - 67,438
     - 6,685.5
     - 47.7%
   * - Flops (11,997 scan flops, 20 synchronizer flops, the divider)
     - 12,018
     - 4,380.8
     - 31.3%
   * - Hold buffers
     - 22,731
     - 1,657.1
     - 11.8%
   * - Clock tree
     - 2,127
     - 532.8
     - 3.8%
   * - Buffers of timing-driven placement
     - 5,294
     - 494.3
     - 3.5%
   * - Slew, long-wire and setup repair
     - 786
     - 193.9
     - 1.4%
   * - Port buffers
     - 449
     - 45.8
     - 0.3%
   * - Clock gates and tie cells
     - 114
     - 23.3
     - 0.2%
   * - Total
     - 110,957
     - 14,013.6
     - 100%

The hold buffers come from the spread of route-2's clock tree, and most of them sit on
scan shift paths (run record of route-2, diagnosis of the clock tree). The plan allowed
about 6,200 at the macro inputs.

The corrected plan is therefore about 94,000 placed cells. It is the synthesized 83,457
cells, the 4,769 cells that route-2 adds besides hold buffers, and the earlier allowance
of about 6,200 hold buffers. That allowance holds only with a clock tree within its skew
limit of 80 ps, and route-2's tree misses it. In area the plan comes to about
12,800 um2, which is 1.12 times the 11,409.2 um2 of synthesized cells after the scan
swap, inside the growth of 1.18 that the outline allows. The sign-off configuration
plans 100,000 cells, and its size check allows the synthesized netlist 1.5 times that.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Cells
     - Source
   * - Requirements' estimate
     - about 50,000
     - Requirements
   * - Corrected plan
     - about 94,000
     - This section
   * - Synthesized
     - 83,457 (83,486 by unit)
     - route-2
   * - Placed and routed, without fill and taps
     - 88,983
     - release-1.0, release 1.0 (route-2: 110,957, 14,013.6 um2)

Outline
-------

RTL freeze is declared at commit 0ab7dd6, and the outline is frozen with it, from the
synthesized area of that RTL:

* The core's height comes from the macros. Two rows of twelve upright macros
  (166.6 um each) and a middle channel of 9.1 um give 342.36 um on the placement grid.
* The 24 macros cover 24 x 20.33 x 166.6 = 81,287.5 um2.
* The synthesized standard cells cover 11,409.2 um2. Scan flops, the clock tree,
  repair and hold buffers add about 18% by placement (route-1 measured 14,589 um2 of
  cells at the end), so the floorplan plans 1.18 x 11,409.2 = 13,462.9 um2.
* At 52%, the core needs (81,287.5 + 13,462.9) / 0.52 = 182,212 um2, which is
  532.22 um wide at a height of 342.36 um.

The core is therefore 532.224 x 342.360 um, with an aspect of 1.555:1. The die adds a
margin of 2.16 um on each side for the pins and is 536.544 x 346.680 um (1.548:1).
route-1, with every tree and hold buffer placed, reached 52.3% on this outline, and
route-2 reached 52.6% with 14,013.6 um2 of cells (1.23 times the 11,409.2 um2 above).
The width is set in the flow (CORE_WIDTH_UM in flow/settings.mk), so the outline does
not follow the synthesized area. flow/floorplan.py prints the width that the area would
give beside it and writes the outline to reports/floorplan.txt, and the floorplan check
fails unless the core and the die equal the frozen figures to the database unit. The
reset mend of commit 20971b7 changed the RTL after the freeze. That RTL synthesizes to
11,390 um2 of cells, which would give a core of 532.095 um, and the outline stays as
frozen.

Deviation from the aspect ratio
-------------------------------

The targets ask for an aspect of about 1.6:1 at 52% utilization. This outline is
1.555:1. The two cannot both hold with two macro rows. At 52% the area is fixed at
about 182,200 um2, and 1.6:1 would then need a core 337.5 um high, less than the
342.36 um that two rows need. The utilization is kept, because it fixes the area, and
the aspect is listed as a deviation.

Macro placement
---------------

Each row is two quadrants of six macros with the central strip between them. The four
macros next to the strip in each quadrant are one bank of all four channels, and the
outer pair is one channel's guard memory.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Quadrant
     - Inner four macros, from the strip outward
     - Outer pair
   * - North-west
     - bank 0 of channels 3, 2, 1, 0
     - guard halves 1, 0 of channel 0
   * - North-east
     - bank 1 of channels 3, 2, 1, 0
     - guard halves 1, 0 of channel 1
   * - South-west
     - bank 2 of channels 3, 2, 1, 0
     - guard halves 1, 0 of channel 2
   * - South-east
     - bank 3 of channels 3, 2, 1, 0
     - guard halves 1, 0 of channel 3

The macros stand in facing pairs around pin channels of 20 um. In the north row the
west macro of a pair is MY and the east one R0. In the south row the west macro is R180
and the east one MX. The pins of both macros of a pair face the pin channel between
them, and the read data of both rows lie next to the middle channel. The clock pins lie
at the outer ends of the pin channels, next to the north and south edges. Macros that
stand back to back keep a 2 um gap, which carries no cells.

The central strip holds, from north to south, the mi_clk and pclk logic with the time
base near their pins, the Farrow at the die's center between the four bank groups, and
the lane cluster at the south pins. The read capture flops, the channel multiplexers
and the hold buffers of each macro pair sit in its pin channel. The IFFT input logic
sits in the west pin channels of the two west quadrants.

The read data of the four banks (4 x 39 = 156 bits a cycle) run to the Farrow on M4
and M6 in the band of the middle channel, which has room for about 180 M4 and 140 M6
tracks. The frame builder's bus crosses on M6 over the north row, clear of the read
data. Its first stage sits at the west edge of the central strip and its second at the
east edge, which keeps each of its three segments to at most 186 um. M5 and M7 carry the
vertical runs.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Position
   * - North
     - core_clk, core_rst_n, pps_in, scan_en, scan_in[7:0], scan_out[7:0], mi_clk,
       mi_rst_n, mi_t*, pclk, presetn, apb_*
     - Over the central strip, on M5
   * - West
     - fb_in_data[255:0], fb_in_valid
     - Over the north row, on M6
   * - West
     - ifft_*
     - Over the south row next to the middle channel, on M6
   * - East
     - fb_out_data[255:0], fb_out_valid
     - Over the north row, on M6
   * - South
     - lane_data[1:0], lane_frame, fwd_clk
     - Adjacent, at the center of the south edge, on M5

Bus bit i sits at the same height on both edges, bit 0 lowest, and each bit runs
straight across. The pin order on each edge is given in `Integration notes
<integration.html#pins>`__.


Power grid
==========

The cells draw from M1 and M2 rails. Vertical M5 straps run over the whole core and
cross the macros' M4 supply stripes, which connects every macro. Horizontal M8 and
vertical M9 straps carry the current across the block, and the block is fed through
its M9 straps, which are its power pins. M6 and M7 carry no straps and keep their
tracks for the bus, the read data and the vertical signal runs. The M5 to M8 via
stacks are capped at seven rows of cuts, because a stack the full width of an M8 strap
leaves M6 pads taller than the 0.64 um that the layout rules allow.

The limit for static IR drop is 3% on each rail. The block and the top level share
it, because their drops add. The block's own part, from its M9 pins to any
cell or macro pin, is designed for at most 1%. That leaves 2% to the top level, from
the bumps to the block's M9 pins.


Clock tree
==========

Each clock gets a tree of the same design, built by ``flow/clock_tree.py`` after
placement. core_clk's tree is the one with limits and is described here. mi_clk and pclk
get the region tree alone, over their logic at the north of the strip.

Structure
---------

A BUFx24 root buffer stands at the core_clk pin. It drives the trunk and six chains. The
trunk runs down the strip to the center of the strip's register region. The chains run
down the strip and then along the north edge, the middle channel and the south edge to
the outer pin channels, one each way, with an INVx13 inverter every 130 um. The four
chains that run down the strip side by side keep 5 and 10 um apart: on neighbouring
tracks each took its neighbours' coupling in extraction, up to 0.27 fF/um against
0.15 fF/um alone. Each chain stage also drives a feed buffer, and the branches start at
the feed buffers, which keeps their load off the chain. A chain whose last inverter
leaves the clock true has no feed there: nothing follows that inverter, and the branches
hang on it directly.

The region holds the strip's registers without the outer hundredth on each side, about
153 x 187 um. It is cut into 4 x 4 leaf regions of about 38 x 47 um. A BUFx24 node at the
region's center drives four nodes at the centers of its quadrants, and each of these
drives the taps at the centers of its four leaf regions. Every path from the trunk to a
tap passes the same cells over the same wire length.

The tap of a leaf region drives the gate level. A gate-level cell is a clock gate, or a
buffer in the place of one for flops that no gate serves. It drives at most four BUFx6f
leaf buffers, and each leaf buffer drives at most 16 flops. Gated and ungated flops
therefore both pass one gate-level cell and one leaf buffer. A clock gate whose flops lie
in several leaf regions, or need more than four leaf buffers, is cloned, with the
original's enable and scan enable, once for each region and group of four leaves. Each
clone stands at the centroid of its flops. The 18 clock gates that sit behind another
gate keep that order. Each of their groups gets a clone of both gates, fed from a tap of
its own two levels up the tree, which makes up for the second gate.

The sinks outside the region form 31 groups: the 24 memory clock pins in 12 facing pairs,
which are driven by one BUFx24 at each pair's pins, the flops of the pin channels and the
strip's edges by channel and height, and the lane cluster. Each group is fed from the
nearest feed by a branch with a repeater every 130 um. A group of flops has no buffer of
its own: its gate-level cells hang on the branch, as in the region.

Balance
-------

The common arrival is the latest that any group reaches with every cell at its fastest.
On placement estimates at SS it is set by the memory pairs in the south corners, 570 um
of chain from the pin. The region's tree as a whole gets pad buffers of 28 ps each (a
BUFx24 driving one input at SS), no more than its lead. Each earlier gate-level cell,
memory pair buffer and branch gets the number of pads nearest to its lead, so that a lead
of 15 ps already gets one pad and a group may end up to half a pad late. Each gate-level
cell and pair buffer is then stepped along a ladder of slower sizes and thresholds toward
the common arrival, in eight rounds of timing on placement estimates. A branch steps only
along the four strongest buffers, because it drives a long wire. Up to release 1.0 the
count was cut down to whole pads, which left several branches up to 20 ps early that
their short ladder could not take up. One of them clocks the ready reset's synchronizer,
whose first stage is a port register (core_rst_n), and on release 1.0's layout it came
out 46.9 ps ahead of the mean arrival at SS against the port skew limit of 50 ps. A cell that turns back on its ladder stops there. The lane
cluster's branch aims 10 ps ahead of the common arrival and never delays it. ``reports/4_cts.tree.txt`` of the build gives each gate-level cell's sinks and
arrivals, and runs/route-4.tree.txt and runs/images/tree.png keep that table and the
tree's picture for run route-4.

Insertion budget
----------------

The tree stage's estimates at SS are below, nominal (the 5% derate taken out), with wires
on placement estimates at M6's resistance and capacitance, because the clock nets are
routed on M6 and M7. The figures are those of run route-4, for the latest strip flop,
the south-west memory pair and the lane cluster.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Segment
     - Strip flop
     - South-west memory pair
     - Lane cluster
   * - Port driver and pin
     - 10.6 ps
     - 10.6 ps
     - 10.6 ps
   * - Root buffer at the pin
     - 35.7
     - 35.7
     - 35.7
   * - Trunk wire and first node
     - 60.3
     - none
     - none
   * - Second node
     - 52.0
     - none
     - none
   * - Tap
     - 45.5
     - none
     - none
   * - Chain: six inverters for the memories, four for the lanes
     - none
     - 236.4
     - 179.2
   * - Feed buffer
     - none
     - none (true chain end)
     - 36.3
   * - Two pads at the gate level
     - 61.3
     - none
     - none
   * - Gate-level cell, or the pair's and the cluster's buffer
     - 35.3
     - 31.7
     - 25.4
   * - Leaf buffer and pin wire
     - 28.5
     - 9.2
     - 0.1
   * - Arrival
     - 329.1
     - 323.5
     - 287.2

The limit is 350 ps. The strip's latest flops sit a few ps above the common arrival,
where the ladders' steps leave them. On route-4's final layout the far corners arrive
within 3 ps of these estimates now that the chains keep apart: insertion 326.7 ps at SS,
260.0 at TT and 236.9 at FF, and skew 70.2, 46.9 and 46.3 ps (runs/route-4.rst). The
spread at SS is the lane cluster's lead (below) against the latest flops.

Lane cluster
------------

The three lane launch flops, the fwd_clk divider, their inverters and the four output
buffers form one SLVT cluster at the south pins on one leaf. One BUFx2_ASAP7_75t_L buffer
stands between the divider and fwd_clk's output buffer and makes the clock path longer
than the data paths by a designed amount x. The window for x is derived below.

fwd_clk leaves about 130 ps after the divider's clock pin at SS, so the divider's clock
must arrive within about 290 ps to keep fwd_clk within 420 ps. That is earlier than the
common arrival of the rest of the tree, so the cluster's leaf is fed ahead of it. The
three launch flops and the divider are listed under [[timing.offset]] in the sign-off
configuration as registers clocked apart for pin timing: the lanes are timed against
fwd_clk at the pin and not against the mean arrival. The leaf aims 10 ps ahead of the
common arrival on placement estimates (LANE_CLOCK_ADVANCE_PS). After detailed routing
and extraction it arrives 39 to 41 ps earlier than the tree stage's estimate (route-6
and route-8), while the latest registers arrive a few ps later. On route-8's routed
layout it sits 69.9 ps ahead of the latest registers at SS, within the skew limit of 80
ps, and fwd_clk reaches its pin at 375.8 ps at SS, within 420 ps. With an aim of 35 ps
(route-5) it sat 100.7 ps ahead and missed the limit.

Lane window
-----------

A lane bit is launched by a rising edge of core_clk at time 0, and the fwd_clk edge
that falls in its middle is launched by the falling edge at 500 ps. Let D be a lane's
data delay and C the clock's delay, both from the point where the two paths leave the
shared tree to the pins. The lane outputs are constrained against fwd_clk at the pin,
on both edges, with an output delay of 0.44 ns for setup and -0.44 ns for hold.
fwd_clk's uncertainty is 60 ps for setup and 8 ps for hold. Then:

* Setup requires D <= 500 + C - 440 - 60, that is D - C <= 0.
* Hold, against the edge 500 ps before launch, requires D >= C - 500 + 440 + 8, that is
  D - C >= -52 ps.

With 5% derate on the unshared delays (the shared tree's derate cancels), setup
becomes 1.05 D <= 0.95 C and hold 0.95 D >= 1.05 C - 52 ps. Matched paths (C = D)
therefore fail setup by a tenth of their delay. With C = D_max + x, where D_max and
D_min are the longest and shortest of the three lanes' data delays, the window is:

* x >= 0.105 D_max, from setup on the longest lane,
* x <= (52 ps + 0.95 D_min) / 1.05 - D_max, from hold on the shortest lane.

The estimates for the cluster before layout were D_max = 105 ps and D_min = 98 ps at SS,
and 57 ps and 54.5 ps at FF. They give a window of 11 to 33 ps at SS and 6 to 42 ps at
FF. Route-2 showed that the divider's falling-edge latency also adds to C, by 23 ps at SS
and 12 ps at FF, because the tree delays the two edges differently, and that x came out
larger than designed, with the data 47 ps early at SS and just outside the hold side of
the window. The cluster is therefore SLVT and the delay buffer a BUFx2_ASAP7_75t_L, which
gave the data 22.6 ps early at SS and 9.9 ps early at FF at the tree stage of route-3,
inside both windows. The lanes lie within D_max - D_min of each other, well within 40 ps.
The routed figures come from the sign-off timing of the lane ports and from the lane
skew report below.

With derates and uncertainties the window left over the corners is only about 11 ps, and
the routed tree moves the lanes in it by a few ps from run to run, because the leaf's
falling edge (the divider's) and rising edge (the lanes') arrive apart by an amount that
the tree's last stages set. The finish stage therefore trims x on the routed layout
(flow/lane_trim.py): it gives the cells of fwd_clk's path, and the lanes' output
buffers, inverters and registers as three groups of three, slower threshold flavours of
the same footprint. Each candidate is timed one corner and mode a session with the
derates as sign-off times it, and the stage keeps the candidate with the highest worst
lane slack over SS, TT and FF, the shift mode's lane hold included. In the shift mode the
lanes are plain core_clk outputs with no hold budget, timed from the mean clock arrival,
so the cluster's lead takes from their hold, and only slower lane cells give it back. A
slower flavour delays fwd_clk about three times as much at SS as at FF. On route-4 and
release-1.0.1 the stage chose the inverter at L, the delay buffer at R and the output
buffer at L, for a worst lane slack of +1.51 and +1.36 ps (output setup at FF). On
route-5, whose cluster leaf arrived about 19 ps earlier than release-1.0.1's, it chose
fwd_clk's inverter and output buffer at R and the lanes' inverters and registers at L,
for +1.14 ps of output hold at SS and +8.76, +3.95 and +4.62 ps of shift hold at SS, TT
and FF (sign-off: +1.14 ps, and +1.35 ps of shift hold at FF). On route-6, with the leaf aimed 10 ps
ahead instead of 35, the layout as routed already met every lane check (worst +0.78 ps,
FF setup), and the stage chose only the delay buffer at R, for +2.64 ps of output setup
at FF and +2.99 ps of output hold at SS (sign-off: the same, and +12.7 ps of shift hold
at FF). On route-8 the layout as routed met every lane check too (worst +1.43 ps, FF
setup), and the stage again chose only the delay buffer at R, for +3.29 ps of output
setup at FF and +4.29 ps of output hold at SS (sign-off: the same, and +12.1 ps of shift
hold at FF).

What bounds the window was read from release 1.0's sign-off paths, timed with the
derates as sign-off times them. The table gives the unshared delays from the cluster's
leaf to the pins, on the worst lane of each check.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - Data D
     - Clock C
     - Credit for the shared tree
     - Slack
   * - Output hold, SS (lane_frame)
     - 76.7 ps (early)
     - 126.3 ps (late)
     - 51.7 ps
     - +2.0 ps
   * - Output setup, SS (lane_data[0])
     - 91.7 ps (late)
     - 108.2 ps (early)
     - 51.7 ps
     - +16.6 ps
   * - Output hold, FF (lane_frame)
     - 44.3 ps (early)
     - 66.8 ps (late)
     - 39.1 ps
     - +33.0 ps
   * - Output setup, FF (lane_data[0])
     - 52.1 ps (late)
     - 57.9 ps (early)
     - 39.1 ps
     - +1.3 ps

The timer's credit for the shared tree covers both its derate and the difference between
the falling edge that clocks the divider and the rising edge that clocks the lanes (about
27 ps at SS). After the credit the tree adds 0.4 ps to the hold check and nothing to the
setup check at SS. Balancing the rise and fall delays of the cluster's feed therefore
does not move the sign-off slacks. It moves only the nominal skew of the lane report,
which has over 24 ps to spare. What is left of the 52 ps window is set by the unshared
paths alone. The 5% derate on about 80 ps of data delay and 120 ps of clock delay takes
20 ps at SS, and the rising and falling transitions at the pins differ by another 13 ps,
which leaves 18.6 ps at SS (16.6 + 2.0) and 34.3 ps at FF (1.3 + 33.0). The clock path is
about 40 ps longer than the data paths at SS and about 17 ps longer at FF, nominally, because its
extra cells scale with the corner, so the lanes sit 7.3 ps toward the setup side at SS
and 15.9 ps toward the hold side at FF. The trim can only trade one corner's margin
against the other's, and its best choice leaves under 2 ps at both ends. A shorter
unshared clock path would narrow both the derate and the drift, but the extra delay x is
what centres the lanes, and every cell that could carry it scales with the corner. A
delay that does not scale, such as a wire, would remove the drift, since one set of RC
rules serves both corners. That change was not tried.

Lane skew report
~~~~~~~~~~~~~~~~

You make the report with ``make lane-report RUN=name``, which runs
``scripts/lane_skew.py`` on the final database and the SPEF extracted from it. SS and FF
are each timed in an openroad session of their own, with the functional constraints,
propagated clocks and the derates removed, so every time is a nominal delay on the
extracted parasitics. On-chip variation is left to the sign-off timing. The script writes
``lane_skew.txt`` and ``lane_skew.json`` to ``handoff/`` in the build folder and copies
the text to ``handoff/lane_skew.txt`` in the repository, which is the copy handed to the
top level. Its first lines name the run and the commit. The script exits with 0 when
every item passes, with 1 when an item misses, and with 2 when it cannot measure, for
example on a missing file, a net without parasitics or a figure that it cannot parse.

Every time is counted from the ideal core_clk edge at the core_clk port. A bit launched
by the rising core_clk edge at 0 ps is centred by the rising fwd_clk edge, which the
falling core_clk edge at 500 ps launches through the divider. The next bit, launched at
1000 ps, is centred by the falling fwd_clk edge from 1500 ps. The skew of a lane is its
data arrival minus the fwd_clk arrival less 500 ps. A skew of 0 is a centred bit, a
positive skew is late data (the setup side of the window) and a negative skew is early
data (the hold side). Each lane gets four rows at each corner, a rising and a falling bit
against each fwd_clk edge, and the row of largest magnitude is judged. Lane to lane is
the spread of the six data arrivals of a corner. Under the rows of each corner, the
report gives the latency of each launch flop and of the divider, and the delay from each
of them to its pin.

The report then times SS and FF again from a run-time copy of the constraints without
set_driving_cell, in sessions of their own, and lists each lane's and fwd_clk's arrival
at the pin under a heading of its own. These figures are not judged. They are the
condition under which the hand-off models are written, since the top level puts its own
driver ahead of the core_clk pin, and ``scripts/check_lane_model.py`` compares the
models' lane skew with them within 3 ps. The check cannot read the models at the
driver's transition instead, because their arcs are tables over the load alone. ``make
model-fault`` moves one lane arc of the SS model by 5 ps in a copy and passes only if the
check fails on it and passes on the unchanged copy.


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Item
     - Limit
     - Measured by
   * - Setup and hold, every mode, SS and FF
     - No negative slack, 5% derate, 10% on the macros
     - Sign-off
   * - core_clk skew, over flops and macro clock pins
     - 80 ps
     - Project script
   * - core_clk insertion
     - 350 ps
     - Project script
   * - fwd_clk arrival at its pin
     - 420 ps
     - Project script
   * - Each lane's skew to fwd_clk at the pins, SS and FF
     - Within 60 ps either way
     - Project script on the routed design
   * - Lane-to-lane skew
     - 40 ps
     - Project script on the routed design
   * - SLVT cells
     - At most 35% of cells
     - Project script
   * - Utilization
     - 52%
     - ``scripts/check_floorplan.py``
   * - Aspect ratio
     - 1.6:1, frozen outline 1.555:1 (deviation)
     - ``scripts/check_floorplan.py``
   * - Outline
     - Frozen core 532.224 x 342.360 um and die 536.544 x 346.680 um, to the database
       unit; die area 186,008 to 186,010 um2 and core area 182,211 to 182,214 um2
     - ``scripts/check_floorplan.py``, sign-off goals
   * - Static IR drop
     - 3% per rail, of which 1% in the block
     - Sign-off
   * - Emission latency
     - 19 cycles at every offset and mode
     - Bench, latency and latency_sweep runs (runs/latency.rst)
   * - Throughput
     - 64/7 MS/s a channel, 36.6 MS/s in all
     - Bench, workload run

Port budgets are the delays outside the block, counted from the mean clock arrival at
the registers. Every input is driven by BUFx2_ASAP7_75t_R, and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Clock
     - Budget (func)
   * - ifft_*
     - core_clk
     - 450 ps in and out
   * - fb_in_data, fb_in_valid
     - core_clk
     - 500 ps in
   * - fb_out_data, fb_out_valid
     - core_clk
     - 500 ps out
   * - mi_t*
     - mi_clk
     - 2.8 ns in and out
   * - apb_*
     - pclk
     - 5 ns in and out
   * - lane_data, lane_frame
     - fwd_clk at the pin
     - 0.44 ns setup and -0.44 ns hold, both edges
   * - core_rst_n, mi_rst_n, presetn
     - their own clock
     - Half the period (0.5, 3.2 and 5 ns)
   * - scan_out[k]
     - the clock of chain k
     - Half the period
   * - pps_in
     - none
     - At most 1 ns to the synchronizer, no hold check
   * - Every port in shift mode
     - 10 ns shift clock
     - 3 ns (30%)

pps_in is the only false path, and its delay to the synchronizer is still bounded by
``set_max_delay``. The other exceptions are the clock crossings listed under Clocks and
the case analysis of each mode.


Verification
============

The testbench, the reference model and the Murphi models below have been run on the
design as it stands in this repository. Where a check has not been run, this section
says so.

Testbench
---------

The self-checking testbench, ``tb/fujara_sfn_tb.sv``, drives all four interfaces and
keeps its own model of this specification and of `Interface <interface.html>`__. It
checks every lane word in value, parity and cycle, every frame word, the bus pipe
against its input two cycles earlier, fwd_clk, the readies during each reset, and the
counters, STATUS and TIME_SECONDS over APB. It uses short seconds (CYCLES_PER_SECOND
20,000, and 50,000 in the rate run) with SAMPLE_STEP, SAMPLE_RATE and SUBSECOND_SCALE
set to match. It fails on stimulus that would put two events whose order this
specification leaves open into one cycle, for example a PPS edge right after a
register write or a reconciliation in the same test as a reached target.

``make bench`` runs the twelve runs through the sign-off command, each selected with
``+test=NAME``. All twelve pass, in about 65 s with the build.

The testbench has one more run, latency_sweep, which is not one of the twelve that the
sign-off command runs. It sets every channel in turn to each FFT size and guard fraction
with OFFSET_c at 0x80000000, 0 and 0x7FFFFFFF, and matches a fresh superframe twice in
each case, with the residual aimed at the first and the last cycle of the test window.
It prints one LATENCY line for each case with the number of matches and the latencies
measured. ``make latency`` (scripts/latency_table.py) builds the testbench in Verilator
with the kit's cell models and a macro model whose write is corrected to replace the
word, runs the full sweep on the RTL and 1K symbols with guards 1/128 and 1/4 on the
final netlist, and writes runs/latency.rst. The script fails on a missing or unparsed
line, a case whose matches were not all measured, a latency that differs between
matches or exceeds 19 cycles, and a bench that does not pass. The netlist simulates at
about 350 cycles a second, so the other modes are simulated on the RTL only.

.. list-table::
   :header-rows: 1
   :widths: 11 55 34

   * - Run
     - Covers
     - Does not cover
   * - workload
     - Four channels at 1K and 2K with guards 1/128, 1/4, 1/16 and 1/8, adjoining
       superframes and frame starts, measured over 98,000 cycles. Prints
       ``FIGURE output_msps`` and ``FIGURE channel_msps_min`` and gives the activity for
       power.
     - 4K and 8K symbols.
   * - latency
     - 86 matches. Every FFT size with every guard fraction (28 modes), all 80 one-cycle
       bins of the residual, random offsets, the extreme offsets 0x80000000 and
       0x7FFFFFFF, and offset 0. mu reaches 65535 at SAMPLE_RATE 400, and one match uses
       SAMPLE_RATE 1040 so that every bit of the rate enters the product. Each 1K and 2K
       mode is emitted once in whole symbols. Prints
       ``FIGURE emission_latency_min_cycles`` and
       ``FIGURE emission_latency_max_cycles``.
     - 4K and 8K symbols beyond their first 700 cycles of emission.
   * - reference
     - Channel 0 of the reference scenario against the model's file, word by word in
       value and cycle.
     - Other channels, which stay idle.
   * - rate
     - PPS periods of 50,001, 50,000 and 49,999 cycles against CYCLES_PER_SECOND 50,000,
       which is a core clock 20 ppm fast, exact and 20 ppm slow. Four channels with
       adjoining superframes. The samples sent on each lane are checked against the
       count that the time base gives, within 2, and counted in every window of 175
       slots. Channel 1 runs guard 1/16, so whole odd symbols pass through guard half
       1, and two PPS edges are left out, so that an edge arrives with n = 3 and a
       count above 2^17.
     - A slip of one whole sample against the core clock, which at 20 ppm would need
       5.5 ms of emission.
   * - ecc
     - Masks of one and two check bits on delay and guard words. Channel 2 queues four
       targets while its writer holds nothing, and one superframe then drops one
       target and is flushed for the next.
     - Masks of three or more bits.
   * - t2mi
     - One packet of every outcome (CRC error, packets cut short or too long, other
       types, stream identifiers 4 and 5, seconds above 32 bits), a burst of 56
       packets, a full queue, and targets 1 to 6 s ahead on channel 0 while channels 1
       and 2 match.
     - FIFO back-pressure. The core popped every record before the next packet ended,
       so mi_tready was never held low.
   * - resets
     - All three resets at 40 ns, together and from running traffic with a random
       release order. Each alone in mid-traffic, presetn with a read started during
       the reset. presetn in each of 8 pclk cycles and core_rst_n in each of 32 core
       cycles of a register transfer. mi_rst_n in each of 10 mi_clk cycles and
       core_rst_n in each of 40 core cycles of a FIFO transfer. pps_in is high across
       a core reset and is not taken as an edge while the register copy is invalid. In
       every run ifft_ready stays low for 30 core cycles after core_rst_n is released,
       and mi_tready changes only in the time step of a rising edge of mi_clk, but for
       its fall on mi_rst_n. core_rst_n alone is asserted 1 ns after an mi_clk edge in
       the middle of a packet sent one beat a cycle, which must arrive whole. mi_rst_n
       is asserted in the middle of a core_clk cycle in 17 trials whose timestamp's
       last beat steps by 0.8 ns against it. The queue's counts tell a record popped in
       the assertion's cycle, which must join the queue as a target, from one popped
       before and one lost in the FIFO. The FIFO's read valid is judged by that effect
       at the ports, because the bench reads no internal signal.
     - A cycle-by-cycle sweep of the status crossings back to pclk.
   * - apb
     - Reset values, 20 unmapped addresses read and written, writes to read-only
       registers, field masks with four patterns, CONTROL requests, and during runs a
       change of mode and S, a change of offset, and a disable and enable.
     - Misaligned addresses, and SAMPLE_STEP changed while a channel runs.
   * - targets
     - A passed target, an offset lowered so that the next target falls inside the
       running superframe, a match blocked by an incomplete symbol 0, and the writer
       ahead of and behind the head.
     - A reconciliation in the same test as a reached target.
   * - pps
     - Bounces, a glitch of 3 cycles, a missing edge, seconds loads, a load that
       overtakes a waiting target (mu = 65535 by the limit of 2^60), a relock, a PPS
       period that differs from CYCLES_PER_SECOND so that the measured increment is
       switched in, and a target exactly equal to T(m) at a test cycle. A relock at
       CYCLES_PER_SECOND 774,699 and an edge 6,100 cycles later at 6,100 give a coast
       in which each second begins on the carry out of the fraction's low word alone,
       with the high word's sum over the two cycles all ones. Channels 2 and 1 match
       targets at whole seconds 502 and 503 in the first cycle of each, which the
       bench checks is one of their test cycles.
     - Settings with CYCLES_PER_SECOND - PPS_WINDOW below 128, which are not allowed.
   * - ifft
     - Samples presented while ready is low, a sample after the last symbol, an extra
       and a missing symbol start, a stall that ends in an underrun, a superframe start
       in the middle of channel 3's superframe, and channel 3 waiting 60,000 cycles
       with ready low while the others run.
     - The exact cycle in which ifft_ready[c] is low for the read.
   * - frame
     - Frame lane flags of emission starts on all four channels, with F = 1 and F = 2.
     -

No run builds the block with NUM_CHANNELS = 3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - Limit
     - Measured
   * - ``FIGURE output_msps``
     - 36.5 (4 x 64/7 = 36.571)
     - 36.571
   * - ``FIGURE channel_msps_min``
     - 9.13 (64/7 = 9.143)
     - 9.143
   * - ``FIGURE emission_latency_min_cycles`` and ``_max_cycles``
     - 19 and 19
     - 19 and 19
   * - Reference words equal to the model's
     - 2,560 of 2,560
     - 2,560, match in cycle 79,501 with mu 1,261
   * - Windows of 175 slots with 127, 128 and 129 samples at +20 ppm
     - No 129
     - 11, 3,718 and 0
   * - The same at 0 ppm
     - 128 only
     - 0, 4,297 and 0
   * - The same at -20 ppm
     - No 127
     - 0, 7,276 and 18
   * - ECC_COUNTS after the ecc run
     - 5 double and 5 single, lane samples unchanged
     - 5 and 5, samples unchanged

The sign-off mutation check (``make function``) catches 29 of 30 mutants over all
modules and 19 of 20 in control logic (limits 85% and 70%). The survivor over all
modules resets the time base's current increment, which no port can show because the
next increment resets to the same value. The control survivor changes the hold
condition of the parser status crossing, which shows only with mi_clk slower than half
of pclk. Coverage is 99.6% of lines and 97.4% of branches (limit 90%).

Reference model
---------------

``model/sfn_model`` computes, from a stimulus, the lane words that the block must send.
It uses the Python standard library only and works slot by slot, so a scenario of
several superframes runs in about a second. Its time base, target queue, match and
pacing decisions, Farrow arithmetic and word formats are exact. The parser, the FIFO
and the register crossing are not modelled, and their latencies are part of the
stimulus. The writer is modelled at the level of positions, without the cycle in which
ifft_ready is low for the read.

In the reference scenario only channel 0 is enabled. The registers set a test second of
20,000 cycles (CYCLES_PER_SECOND 20,000 with SAMPLE_STEP, SAMPLE_RATE and
SUBSECOND_SCALE to match), OFFSET_0 0x1234, 1K symbols with guard 1/4 and S = 2, and a
seconds load of 100. PPS rises every 20,000 cycles from cycle 6,000, one timestamp
packet gives superframe 5 the time 103 s and 1,234 subsecond units, and the IFFT
presents superframe 5 from cycle 8,000 on. ``python3 model/make_reference.py`` runs this
scenario and writes ``tests/cases/reference_expected.hex`` for ``$readmemh``. Line 0
holds the number of entries, and each following line a 64-bit value {cycle[23:0],
word[39:0]} for one valid word of lane 0, where cycle is the cycle in which the word's
bit 39 is on the lane. The script also prints the match cycle and mu.
``make model-test`` runs the model's 63 unit tests.

The model differs from the RTL in places that the reference scenario does not reach:

* The model acts on a disable at the channel's next test cycle, and the RTL at once.
* After a reconciliation flush the model does nothing more at that test, while the RTL
  goes on with the time test of the head in the same cycle.
* The model queues a timestamp in the cycle given for its record and tests it from
  then on, while the RTL tests it from 39 cycles after the pop.
* The model reads CYCLES_PER_SECOND and PPS_WINDOW in the cycle in which an edge is
  seen. The RTL's windows follow them about 5 cycles later, and its increment for a
  first edge about 66 cycles later.
* In the model any accepted edge cancels a switch of the increment that has not yet
  happened. In the RTL a first or relock edge does not.

Murphi models
-------------

``make model`` compiles and runs two Murphi models of the delay window and guard halves
of one channel, with Rumur (Debian package ``rumur``), on four threads. It fails on an
error, a liveness property that does not hold, a cover that is never reached, or a run
longer than 300 s. Both use the smallest size at which requests collide: a symbol of N =
8 positions over four banks, a guard of G = 2, and S = 2 symbols a superframe. The
checks cover ownership of every position and guard half, data, order and progress, and
``make model-planted`` shows that both catch a position released one head sample too
early (in 39 and 46 steps).

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 12 8

   * - Model
     - Scope
     - Superframes
     - States
     - Time
   * - ``delay_window.m``
     - Messages between the writer, the free-space logic and the reader, in order on
       each link but with any delay
     - 2
     - 2,967,349
     - 30 s
   * - ``delay_pipeline.m``
     - The same units cycle by cycle, with the slot reduced to 8 cycles and its events
       in the same order
     - 3
     - 1,556,436
     - 24 s

The models leave out the other channels, the time base and the target arithmetic (each
test of a target is a free choice), mu and the sample values, SEC-DED, the register
copy, disabled channels and resets. The pipeline model keeps one sample of a channel in
flight. The message model has no slot, no macro ports and no pipeline timing.

The RTL follows the models' rules for releasing positions, for stops (issue ends at
once and an issued sample goes out), for the guard half of a symbol, and for an input
error after a completed superframe. It differs from the models' choices in four
places, each described earlier in this document:

* The pipeline model reads the delay macros two cycles after the test and holds ready
  low in the test cycle. The RTL reads at edge m + 5 and holds ready low in cycle
  m + 2, the same spacing.
* A superframe start where none is expected starts a new superframe in the models. The
  RTL discards it as an input error and waits for the next superframe start.
* A flush and a sample in one cycle leave the sample to be handled as in WAIT in the
  models, so a superframe start is kept. The RTL discards the sample, and the two meet
  only when a channel is being disabled.
* The models' writer holds a superframe only until its last sample is written. The
  RTL's writer holds it until the next superframe starts, so a reconciliation or a drop
  can flush a superframe that is written completely. A channel is idle with such a
  superframe only after its run has issued every sample of it, so that flush only
  returns the writer to waiting.

Four-state reset simulation
---------------------------

``python3 scripts/four_state_reset.py`` elaborates the RTL with Yosys, drops every
initial value, and simulates it in Icarus with the ASAP7 models of the synchronizer
flops and the macros, from an unknown start state through 40 ns of all three resets.
It fails if a control output (ifft_ready, mi_tready, apb_pready, apb_pslverr, the
lanes, fwd_clk, fb_out_valid or scan_out) is unknown at any time from 20 ns on, if
apb_prdata is unknown in a read or fb_out_data while valid, or if a macro sees an
unknown address or write enable. 20 ns lies after the second rising edge of pclk (5 and
15 ns), because a synchronizer takes the reset at its clock's first edge and the
registers behind it clear at the second. With ``--netlist`` it simulates a gate-level netlist
instead. It passes on the RTL in this repository and runs in continuous integration
(``make four-state``).

Scan flush of the final netlist
-------------------------------

The finish stage writes the final netlist and the chain file reports/scan_chains.json,
which gives each chain's clock, ports, length, scan_out inversion and flops in shift
order. SDFHx1 has only a QN output, so every stage inverts, and the file records the
inversion at each SI pin.

``make scan-flush`` first traces every chain in the netlist from scan_in through SI and
QN to scan_out and compares the flops, their order, the inversions and the clock with
the chain file. It then simulates the netlist in Icarus in shift mode, with scan_en at
1, the resets inactive and core_clk, mi_clk and pclk at 10 ns. Each scan_in receives
0, 0, 1, 1, 0, 1, a walking one and the pattern again for the longest chain's length
plus 47 cycles. Each scan_out must repeat that stream bit for bit, delayed by the
chain's length and inverted where the file says so. A run takes about 3.5 minutes.
``python3 scripts/scan_flush.py --break CHAIN`` ties one flop's SI pin to 0 and shows
the check fail.

``make four-state-netlist`` runs the reset simulation above on the final netlist. Every
flop starts unknown, and the resets and clocks are those of the RTL run. scan_out is
judged there like every other control output, because every chain ends on a flop that
the resets clear. Both scripts use the kit's cell models with
20 ps added from clock to output.

Layout targets
--------------

``make layout-targets`` measures, on the final database with the flow's extracted
parasitics, the targets that the sign-off command does not measure. It runs one
OpenROAD session for each corner (SS, FF and TT), each with only that corner's Liberty
loaded, because a generated clock's latency mixes the corners when several are loaded.
Delays are nominal, without the SDC's derates.

* core_clk skew over every flop and macro clock pin, and insertion from the core_clk
  port, at each corner.
* fwd_clk's arrival at its pin, measured from the falling core_clk edge that launches
  it, at each corner.
* Each lane's skew to fwd_clk at the pins, at SS and FF. The skew is the lane's data
  arrival minus fwd_clk's arrival after the half period is subtracted, so a positive
  skew is late data. Lane to lane is the spread over all three lanes and both
  transitions.
* Utilization, with cells, taps and macros over the core, and the SLVT share of all
  cells other than taps and fill.

The script fails where a figure is over its limit or missing, when a corner's run
crashes or times out, and when the SDC limits clock slew, which it does not measure.
``--limit`` can only tighten a limit, which shows each check fail.

Memory power estimate
---------------------

The macro's Liberty carries no power. The sign-off configuration adds 3 mW for each
memory at an access every cycle, scaled by the memories' mean access rate over the
workload run. ``make macro-activity`` binds a counter to every memory wrapper, runs the
workload in Verilator and reports the rate (0.0074, so 0.022 mW per memory). The figure
is an estimate.

Results
-------

The first whole sign-off run and the own checks on the final layout are recorded in
runs/route-2.rst. The function, layout and deck checks pass there, including the bench
on both netlists, equivalence, DRC and LVS. The crossings check failed on the register
bundle's synchronizer, whose clear is gated by u_apb.aligned, and passes since that
register is named under the crossing's gated_by. Hold at FF, the lane outputs'
hold at SS, the core reset's removal, one slew, the lane flops' offset from the mean
clock arrival, and the own clock targets (core_clk skew and insertion at SS and TT,
fwd_clk's arrival at SS) miss, and signoff/pending lists each with its figure.
