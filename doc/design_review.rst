========================
Fujara-SFN design review
========================

The specification was checked before design work by working concrete cases through it:
ordinary operation, limits and errors, mode changes, and the budgets across boundaries
and corners. Rows R1 to R12 are the faults found in that check, and rows S1 to S5 those
found in a second check of the revised specification. Rows T1 to T9 are the faults that
the first full layout pass (run route-2) showed in the clock, hold, lane and size plans,
and in the deliverables' checks, rows T10 to T14 those of the later layouts and of the
deliverables' own checks, rows T15 to T19 those of the rebuild of release 1.0, and rows
T20 and T21 those of the resets and the outline after it, each reworked in the
specification's Resets, Clock tree, Floorplan and Verification sections. Every fix is
part of the `Specification <specification.html>`__ and the `Interface
<interface.html>`__.

A blocking fault fails a requirement. A redesign fault would have cost a redesign if
found later. A minor fault has a local fix. Bench runs are selected with
``+test=NAME``, and ``make model`` runs the Murphi models. What each run covers, and what
it leaves out, is listed under Verification in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one ready for all channels, the IFFT waits on channel 0, whose positions
       free at one per 109 ns. Channels 1 to 3 then cannot be written for about 889 us
       and emit stale symbols (8K, guard 1/128). A ready that follows the last beat's
       channel lets a channel 1 beat overwrite a tap still to be read.
     - Blocking
     - One registered ready per channel, ifft_ready[c]. The IFFT keeps a symbol per
       channel and may change channel on any cycle.
     - ``ifft``, ``workload``
   * - R2
     - With core_clk 20 ppm fast, pacing locked to it emits 9,143,040 samples per GPS
       second. An 8K symbol with guard 1/4 then ends 22.4 ns early and a 0.5 s
       superframe 10 us early. Moving the read start inside a symbol cannot add
       or remove a slot.
     - Blocking
     - Every sample has a due time on the time base and goes out once the time base
       reaches it. Clock drift only moves the idle slots.
     - ``rate``, at +20, 0 and -20 ppm in windows of 175 slots
   * - R3
     - With a free-running pacing accumulator the slot after a match is idle in 47 of
       175 phases, and the first word then leaves at L + 80 cycles.
     - Blocking
     - Sample 0 is due at the target and goes into the match slot, at every phase.
     - ``latency``
   * - R4
     - A tail released right after the prefix lets the next symbol rewrite position 0
       within about 5 cycles, although the first head sample taps it again. At mu = 0.5
       that sample is off by 1/16 of an unrelated sample, and ECC does not see it.
     - Blocking
     - A position is released only after the last sample that taps it, wrapped taps
       included.
     - ``latency``, ``reference``, ``delay_window.m`` and ``delay_pipeline.m``
   * - R5
     - An offset of -2.0 ms with a timestamp 1.5 ms ahead puts the target 0.5 ms in the
       past, and the channel waits forever. Lowering a running channel's offset from +1
       ms to -1 ms puts the next target 1.79 symbols inside the running superframe.
     - Blocking
     - A target already passed at its first test, or falling inside the running
       superframe, is dropped and counted. A match needs symbol 0 complete. Offsets and
       modes apply from the next superframe.
     - ``targets``
   * - R6
     - With a 1 s lead and 0.5 s superframes, channel 0's next timestamp waits at the
       FIFO head for its current target, and channel 1's timestamp behind it reaches
       its channel 0.1 s late. Twelve records in 0.5 s overflow eight entries or hold
       mi_tready low for 0.5 s.
     - Redesign
     - Records are popped on arrival into a queue of four targets per channel. The
       specification states the lead covered, and a target beyond it is dropped and
       counted.
     - ``t2mi``
   * - R7
     - A core reset alone while the IFFT is at symbol 38 makes symbol 39 the first of a
       superframe, and every later superframe is off by the same count. The core's
       register copy returns to reset values while APB reads the programmed ones. A
       mode change that reaches the core one symbol early wraps an 8K symbol at 2,048.
     - Blocking
     - The port ifft_superframe_start. After a reset or a drop the input is taken only
       from a superframe start. Modes are latched at superframe starts and the symbol
       structure is checked. After a core reset the register copy is refreshed before
       any match.
     - ``resets``, ``apb``
   * - R8
     - A PPS glitch 0.3 s after a true edge makes the increment 3.33 times nominal and
       the time 2.06 s ahead 1.7 s later. A missing edge halves the increment. After
       reset the seconds read 0 while timestamps count about 8.5e8 s from 2000, and no
       target is ever reached.
     - Blocking
     - An edge is accepted only inside the window of its expected count, and is
       otherwise counted and ignored. Seconds are loaded from a register at an accepted
       edge, and a time-valid state gates every match.
     - ``pps``
   * - R9
     - A registered ready with a synchronous reset stays high until the first edge after
       an asynchronous reset and accepts one beat there.
     - Minor
     - Every ready is ANDed with its domain's synchronized reset.
     - ``resets``
   * - R10
     - In the lane window of -52 to 0 ps with 5% derate, matched lane paths miss setup
       by a tenth of their unshared delay, -18 and -7 ps at SS in RVT and -5 to -8 ps at
       FF.
     - Blocking
     - An LVT lane cluster on one leaf and a fixed LVT buffer between the divider and
       fwd_clk's output buffer (about 24 ps at SS, 14 ps at FF), inside the window of
       11 to 33 ps at SS and 6 to 42 ps at FF. The tree reaches the divider within
       about 280 ps.
     - Sign-off timing of the lane ports at SS and FF, and the lane skew report on the
       routed design (``make lane-report``), which fails on a lane moved out of its
       window (T13). release-1.0.1: lane output setup +1.4 ps at FF and hold +2.6 ps at SS in
       sign-off; lane report PASS, -35.3 ps at SS and -10.8 ps at FF
   * - R11
     - The macros take 81,287 um2, and two upright rows with a 9 um channel need 342
       um of height. 52% then gives about 505 x 342 um (1.48:1). 1.6:1 at 52% would
       need a core 329 um high, and 1.6:1 at 342 um gives 47.9%.
     - Blocking
     - 52% is kept, and the aspect of about 1.5:1 is listed as a deviation with its
       derivation. At RTL freeze the synthesized area gave a core of 532.2 x 342.4 um
       (1.555:1) at 52%.
     - ``scripts/check_floorplan.py``
   * - R12
     - Lane 1's words start 20 cycles after lane 0's. Channel 2's match for a word at
       F + 20 is therefore tested at F + 1, after the frame word at F was assembled.
       Its emission start would go out unannounced, or L would have to be 23.
     - Redesign
     - The frame word at F carries the flags of lane 0's word at F and of lane 1's word
       that began at F - 20.
     - ``frame``
   * - S1
     - A fractional delay taken from the pacing phase at each symbol's first sample
       changes between symbols that are not a whole number of pacing periods (8K with
       guard 19/256 is 73.5 periods), and every second symbol is then shifted by part of
       a sample.
     - Blocking
     - The residual at the emission start, mu, is kept for the whole run, adjoining
       superframes included.
     - ``latency``, ``reference``
   * - S2
     - After a target is dropped, the writer still holds its superframe, and the next
       target starts that superframe at its own emission time.
     - Blocking
     - The IFFT gives the superframe index with each superframe start
       (ifft_superframe_idx), and each channel reconciles it with its head target.
     - ``targets``
   * - S3
     - A target reached while the match is blocked (time not valid, register copy not
       valid or symbol 0 incomplete) would match later with a residual of more than a
       slot, or wait forever.
     - Blocking
     - Such a target is dropped and counted together with its superframe.
     - ``targets``
   * - S4
     - The PPS acceptance rule could be read in two ways. Counted from the last edge, a
       glitch makes the next true edge fail. Counted from the last accepted edge for one
       second only, a missing edge makes every later edge fail.
     - Redesign
     - The count runs from the last accepted edge, windows of n seconds (n from 1 to 4)
       bridge missing edges, and four successive rejections relock.
     - ``pps``
   * - S5
     - A registered IFFT cannot react to a ready in the cycle in which it sees it. It
       cannot obey a rule that it present channel c only while ifft_ready[c] is high.
     - Blocking
     - A transfer takes place when ifft_valid and the presented channel's ready are
       both 1 at the same edge. A refused sample stays with the IFFT, which may keep it
       or present another channel.
     - ``ifft``
   * - T1
     - The stock tree builder gave each of the 83 clock gates a subtree and padded it with
       up to eleven BUFx16f balancing buffers (about 230 ps). core_clk then reached its
       flops at 466 ps with 148 ps of skew at SS (route-2), against 350 and 80 ps.
     - Blocking
     - A designed tree (flow/clock_tree.py): root buffer at the pin, a quad tree over
       the strip, clock gates at the gate level with clones per region, branches from
       six inverter chains, and an insertion budget by segment in the specification.
     - route-3 (runs/route-3.rst): 466 to 368 ps at SS; route-4 with T10
       (runs/route-4.rst): ``make layout-targets`` passes, 326.7 ps and 70.2 ps of skew at
       SS
   * - T2
     - The tree's spread and a hold margin of 20 ps on every endpoint cost 22,731 hold
       buffers in route-2, 20% of the cells, most on scan shift paths.
     - Redesign
     - Scan chains stitched again in clock leaf order after the tree, the HB delay cells
       freed for hold repair, and a small general margin with a larger one only at the
       memories' inputs, whose wires change most in detailed routing.
     - Tree stage of route-3: 546 hold buffers
   * - T3
     - The tree stage fed the lane leaf 40 ps ahead of the mean to bring fwd_clk toward
       420 ps, while the specification kept it at the mean; sign-off's port skew check
       failed on the lane flops (73.9 ps at SS).
     - Redesign
     - The lane leaf is fed ahead on purpose and the three launch flops and the divider
       are listed under [[timing.offset]] with that reason; the specification says so.
     - route-3's whole sign-off run: core_clk port skew 27.6 ps at SS (limit 50), the
       four listed registers not held to the mean
   * - T4
     - x came out 47 ps at SS instead of the designed 24 ps, because the divider's
       falling-edge latency adds 23 ps; the lane outputs missed hold at SS by 12.5 ps.
     - Blocking
     - An SLVT cluster with a BUFx2_L delay buffer: the data lead fwd_clk by 22.6 ps at
       SS and 9.9 ps at FF at the tree stage, inside the window.
     - route-3's whole sign-off run: output hold +9.9 ps at SS, output setup +1.2 ps at
       FF; route-4's with T11: +1.8 and +1.5 ps
   * - T5
     - The flow had no stage after detailed routing, so hold misses that routing opened
       (memory inputs at FF, -18.9 ps) and the reset's removal at FF stayed in the layout.
     - Blocking
     - An ECO stage on the routed database (flow/eco.tcl): hold and slew repair on
       extracted parasitics, delay cells at endpoints left over, and the changed nets
       routed again. It is part of ``make signoff``.
     - route-3's whole sign-off run: hold +2.9 ps at FF, removal +19.8 ps at FF
   * - T6
     - Chains 1 to 5 of route-2 ended on flops that no reset clears, so scan_out was
       unknown after reset in functional mode, and the four-state check left scan_out
       unjudged.
     - Minor
     - Every chain ends on a flop that the resets clear; the finish stage's trace
       fails otherwise, and the four-state netlist check judges scan_out.
     - ``scan_stitch.py --trace``, ``make four-state-netlist``
   * - T7
     - Detailed routing took 2.2 hours and 41 GB in route-2, so it had to run alone on
       a 47 GB machine and a closure pass filled a session.
     - Minor
     - Fewer hold buffers (T2). Time and peak memory are recorded for each stage.
     - runs/route-3.rst
   * - T8
     - The plan's size of about 50,000 cells left out the widths and pipelining that the
       units need at 1.0 GHz; synthesis gives 83,457 cells.
     - Minor
     - The specification's Floorplan, Size gives the synthesized count per unit with its
       reason and a corrected plan of about 94,000 placed cells.
     - reports/synth_units.txt of each build
   * - T9
     - The hand-off views and the lane report could disagree: OpenSTA's model of the
       block first gave fwd_clk arcs to itself and a negative core_clk latency.
     - Redesign
     - fwd_clk is left out of the model's constraints and given one arc from the
       falling core_clk edge; scripts/check_lane_model.py compares the models' lane skew
       with the lane report within 3 ps, and [[rebuilt]] compares committed views with
       built ones.
     - ``make views`` (route-2: 2.0 ps at SS, 0.2 ps at FF; route-3: 2.24 ps;
       route-4 and release-1.0: 3.52 ps at SS and 0.52 ps at FF, over the 3 ps tolerance, an open item); the
       sign-off run's rebuilt check (release-1.0: 6 of 6 once its own views were committed)
   * - T10
     - On route-3's final layout the four clock chains that run down the strip lay on
       neighbouring M7 tracks and took each other's coupling (0.27 fF/um against 0.15),
       so the far sinks came 20 to 23 ps later than estimated and core_clk missed
       insertion at SS (367.9 ps) and skew at SS and FF (80.1, 86.2 ps). A feed buffer
       behind a true chain end, a group buffer ahead of each pin-channel group and pads
       counted at 20 ps instead of 28 added the rest.
     - Blocking
     - The chains keep 5 and 10 um apart, a true chain end feeds its branches directly,
       a group's gate-level cells hang on the branch, a pad counts 28 ps.
     - route-4: far sinks within 3 ps of their estimate; ``make layout-targets`` passes
       at SS, TT and FF; route-4's whole sign-off run: SIGNOFF PASS
   * - T11
     - The lanes' place in their window moves by several ps with the tree's last stages,
       because the lane flops take the leaf's rising edge and the divider its falling
       one; on route-4 as routed, output setup read -2.43 ps at FF with 16.0 ps of hold
       at SS, timed as sign-off times it.
     - Blocking
     - A lane trim at the finish stage (flow/lane_trim.py) chooses threshold flavours of
       the same footprint for fwd_clk's path cells from per-corner timing with the
       derates.
     - route-4: +1.51 ps at FF, +1.81 ps at SS (reports/6_lane_trim.txt); route-4's
       whole sign-off run: output setup +1.5 ps at FF, output hold +1.8 ps at SS
   * - T12
     - The ECO stage's own timing report kept the memories' 30 ps hold repair margin and
       showed -8.1 ps on memory inputs that sign-off passed.
     - Minor
     - The stage takes that margin off before its report.
     - route-4's ECO report: hold +0.5 ps
   * - T13
     - The lane skew report had never been seen to fail, so a fault that left every lane
       in its window in the report, whatever the layout, would have gone unnoticed.
     - Minor
     - ``make lane-fault`` writes a copy of the final database with lane_data[0]'s
       driver swapped for a hold buffer (tests/lane_fault/slow_lane.tcl), runs the
       report on it and on a missing SPEF, and passes only when the report fails
       (exit 1) and refuses to run (exit 2). With a harmless swap
       (LANE_FAULT_MASTER=BUFx4_ASAP7_75t_L) the harness itself fails.
     - route-4: lane_data[0] +83.7 ps at SS and +39.4 ps at FF, lane to lane 117.9 and
       50.0 ps, report FAIL; missing SPEF exit 2. release-1.0: +83.8 ps at SS and +39.6 ps at FF, report
       FAIL; missing SPEF exit 2; PASS
   * - T14
     - The sign-off run's rebuilt check compares comment lines too (a changed run name in
       the LEF header failed it), and the views' headers named the run and the commit
       checked out, so views built by a release run from a later commit could never
       equal the committed ones.
     - Minor
     - The headers name the generator only; handoff/README.rst names the run. Views
       rebuilt from route-4 with the new headers were identical below their headers to
       the ones committed before.
     - release-1.0's second whole sign-off run (views of a6f51e4): rebuilt 6 of 6;
       its first run, with route-4's views still committed, failed rebuilt, which shows
       the check working
   * - T15
     - Two builds from an empty build folder gave different layouts: route-4 and
       release-1.0 repeated the netlist and the placement, but their scan stages'
       databases differed in 511 bytes, and detailed routing then gave other routes, so
       a clean rebuild of the release failed the rebuilt check.
     - Blocking
     - The scan stage destroyed its unloaded ties in a Python set's hash order, which
       changes from process to process, and the next repair buffers took the freed ids
       in that order. The ties are now removed in name order, and the Makefile fixes
       PYTHONHASHSEED. The build record (``make build-record``) gives every stage
       result's checksum.
     - The old stage twice with seeds 1 and 2: 580 bytes apart. The new flow with seeds
       1 and 2: identical from synthesis through global routing (runs/release-1.0.1.rst).
       release-1.0.1 (clean clone, 8 threads): the same global-route and detailed-route
       databases; detailed routing alike on 4 and 8 threads. The second whole build is
       yet to be compared.
   * - T16
     - The ECO stage routed every net again after its repair (release-1.0: 3,359 s and
       22.7 GB), since the router had routed every net a second time over the kept
       wires.
     - Minor
     - ``extract_parasitics`` rewrites every wire in place and drops the router's
       patches. The stage copies each wire before extracting, gives the copies back to
       the nets that the repair left alone, and routes only the changed nets.
     - release-1.0's database: no change, 0 nets routed and 0 violations; the repair,
       350 nets routed, 89,989 kept, 0 violations, 2,429 s. release-1.0.1: 362 nets routed, 90,268 kept, 0 violations, 1,343 s.
   * - T17
     - The hand-off models' check compared the models, written without the driving cell
       on core_clk, with the lane report, which times with it, and missed its 3 ps by
       0.52 ps at SS (release-1.0: 3.52 ps).
     - Minor
     - The lane report also times the models' condition, and the check compares with
       that. ``make model-fault`` shows the check failing on a lane arc moved by 5 ps.
     - release-1.0's models: 1.81 ps at SS, 0.60 ps at FF. release-1.0.1: 1.83 and 0.62 ps; ``make model-fault`` PASS.
   * - T18
     - core_clk's port registers spread by 46.9 ps at SS against 50 ps (release-1.0),
       earliest the ready reset's synchronizer, on a branch that the tree stage left
       19.4 ps ahead of its aim.
     - Minor
     - Branches and gate-level cells get the number of pads nearest to their lead,
       not their lead cut down to whole pads.
     - Tree stage of the repeat builds: branches within -8.9 to +5.9 ps of their aims,
       that branch +2.4 ps. release-1.0.1's sign-off: port skew 37.9 ps at SS; the cost is core_clk skew,
       79.5 ps at SS against 80.
   * - T19
     - The lanes keep under 2 ps of output setup at FF and of output hold at SS.
     - Minor
     - No change. The sign-off paths show that the timer credits the shared tree's rise
       and fall difference, so balancing the cluster's feed would not help, and that the
       window is bounded by the derate on the unshared output paths and by the clock
       path's corner drift (specification, lane window section).
     - release-1.0's sign-off paths at SS and FF. release-1.0.1: +1.4 ps output setup at FF, +2.6 ps output hold at SS.
   * - T20
     - A reset synchronizer's output fell between clock edges, and three of them went
       through logic to registers that their reset does not clear: mi_rst_n asserted
       inside the setup window of a record pop could queue a target made of two
       records, and core_rst_n dropped mi_tready in the middle of an mi_clk cycle.
       Registers cleared by a reset that fell in their setup window could also pass a
       mix of old and cleared bits to registers of another reset.
     - Blocking
     - Every synchronizer output that the logic uses now falls after a rising edge of
       its clock. Only the three ready gates are still preset by their interface's own
       reset, and they gate their port alone.
     - resets run: mi_tready changes only at mi_clk edges, but for its fall on
       mi_rst_n; core_rst_n mid-packet; mi_rst_n in 17 trials around a record pop. Both
       checks fail on the RTL before the mend (mi_tready fell at 71,051.970 ns between
       edges; a record popped in the assertion's cycle was lost).
   * - T21
     - The flow derived the frozen outline from the synthesized area in every run, and
       the floorplan check judged only the aspect and the utilization, so a 1% smaller
       netlist would have moved the east macros and pins without a failure.
     - Redesign
     - CORE_WIDTH_UM holds the frozen width, and the floorplan check compares the core,
       the die and the setting with the frozen outline. The round-up to whole sites has
       a tolerance, since 532.224 / 0.054 rounds above 9,856 in floating point.
     - ``make floorplan-fault``: passes on the floorplan, fails on a copy one site
       narrower and on a changed setting. The first run with the width set came out one
       site wide (532.278 um) and failed the new outline rules.
