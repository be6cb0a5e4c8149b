# Fujara-SFN

Fujara-SFN is the SFN timing and guard-interval inserter for four DVB-T2 channels. It
takes IFFT samples from the west edge, holds each channel until its single-frequency
network emission time on a PPS-disciplined time base, applies the fractional delay of
the emission instant with a cubic Farrow interpolator, inserts the guard interval and
sends 40-bit words south on two data lanes and a frame lane, forwarded with
fwd_clk at 1 Gb/s DDR. The T2-MI timestamps arrive over AXI4-Stream on mi_clk, and the
registers over APB on pclk. The frame builder's 256-bit bus crosses the block through two
flop stages. It is one flat ASAP7 block, `fujara_sfn`, with a 1.0 GHz core clock and 24
fakeram7_2048x39 macros.

![final layout](runs/images/final.png)

*Final layout of run route-5 (die 536.5 x 346.7 um): 24 macros in two rows, the logic in
the central strip, fill hidden. The picture is written by the finish stage and scaled
down with ImageMagick. The clock tree is drawn in runs/images/tree.png.*

**Status: release 1.0 is signed off. The current RTL and flow are laid out as run
route-5, which passes the whole sign-off (SIGNOFF PASS) but misses two of the project's own
targets.** The RTL now asserts every reset synchronizer output that the logic uses on a
clock edge, so no reset reaches a register between edges, and only each ready port is
gated at once, by its own interface's reset alone (commit 20971b7). The flow holds
the outline frozen at commit 0ab7dd6 (core 532.224 x 342.360 um, die 536.544 x 346.680
um) instead of deriving it from the synthesized area, and the floorplan check compares
the core and die with it. route-5 is `make finish` from a clean clone with an empty build
folder (be80542, finish stage again from a811436), with its views committed in 9925566
and the whole sign-off run with `--record` from a clone of 9925566, which wrote
runs/signoff.csv (runs/route-5.rst). On it core_clk's skew is 100.7 ps at SS against
80, because the lane cluster's leaf arrives 37 ps earlier after routing than the tree
stage estimated, and the hand-off models' lane skew differs from the lane report by 3.96
ps at SS against 3. Both are open items below. Release 1.0.1 (RTL of 0ab7dd6) had its
first build (run release-1.0.1); its second build was not made, and its RTL is
superseded by the reset mend. Every open item is listed below; signoff/pending has no
row.

## Targets and results

Each figure names its run. route-5 is the current layout described above; its timing
figures come from the whole sign-off run and its clock figures from `make
layout-targets`. release-1.0.1 is the first build of release 1.0.1 (runs/release-1.0.1.rst)
and release-1.0 is release 1.0 (runs/release-1.0.rst), given beside them. route-4,
route-3 and route-2 are earlier layouts (runs/route-4.rst, runs/route-3.rst,
runs/route-2.rst).

| target | limit | measured | source |
|---|---|---|---|
| throughput, all channels | at least 36.5 MS/s | 36.571 MS/s | bench workload |
| throughput, slowest channel | at least 9.13 MS/s | 9.143 MS/s | bench workload |
| emission latency | at most 19 cycles, equal at every offset and mode | 19 in every run, and in all 336 cases (every channel, FFT size, guard fraction and the three offsets) of the RTL sweep and of the route-5 netlist sweep | bench; runs/latency.rst |
| bench runs | all pass, on RTL and on both netlists | 12 of 12 on the RTL; gatesim 24 of 24 (synthesized and final netlists) | route-5 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | route-5 sign-off |
| coverage | 90% of lines and branches | 99.6% lines, 97.4% branches | route-5 sign-off |
| equivalence and RTL match | proved | pass | route-5 sign-off |
| resets between clock edges | mi_tready changes only at mi_clk edges but for its own reset; a record popped at an mi_rst_n assertion becomes a target | pass on the RTL and both netlists; both checks fail on the RTL before the mend (8ff6679) | bench run resets |
| setup, every mode and corner | no negative slack | route-5: met, +30.6 ps on core paths at SS, lane outputs +10.1 ps SS, +4.3 TT, +1.35 FF (release-1.0.1: +28.1; lanes +16.4, +6.4, +1.4) | route-5 sign-off |
| hold and removal | no negative slack | route-5: met, hold +2.0 ps at FF, lane output hold +1.14 ps at SS and +1.35 ps at FF in the shift mode, removal +8.8 ps at FF (release-1.0.1: +3.2, +2.6, +14.5; route-2: -18.9, -12.5 and -8.0 ps) | route-5 sign-off |
| port skew, core_clk port registers | at most 50 ps | route-5: 32.0 ps SS, 22.5 TT, 22.6 FF, earliest u_delay.input_data[3] at SS (release-1.0.1: 37.9 ps SS) | route-5 sign-off |
| clock slew, signal slew | at most 60 ps clock (TT), 320 ps | route-5: 35.0 ps, 294.5 ps (release-1.0.1: 36.4 ps, 293.5 ps) | route-5 sign-off |
| core_clk skew, flops and macro clock pins | at most 80 ps | **route-5: 100.7 ps SS (missed)**, 75.6 TT, 62.2 FF; the lane cluster is the early end (release-1.0.1: 79.5, 57.2, 43.0; route-2: 148.0, 98.7, 76.8) | layout targets |
| core_clk insertion | at most 350 ps | route-5: 338.6 ps SS, 274.6 TT, 243.0 FF (release-1.0.1: 336.8, 271.1, 238.1) | layout targets |
| fwd_clk arrival at its pin | at most 420 ps | route-5: 372.9 ps SS, 289.7 TT, 248.7 FF (release-1.0.1: 377.7 SS) | layout targets |
| lane skew to fwd_clk at the pins | within +-60 ps at SS and FF | route-5: -34.3 ps SS, -12.9 ps FF (release-1.0.1: -35.3, -10.8) | layout targets, lane report |
| lane to lane | at most 40 ps | route-5: 2.2 ps SS, 1.4 ps FF | layout targets |
| hold buffers | a small fraction of route-2's 22,731 | route-5: 629 after the tree and 86 at global route; the ECO stage added 298 cells (release-1.0.1: 953 hold buffers in all) | runs/route-5.rst |
| SLVT share | at most 35% of cells | route-5: 2.5% (2,261 of 88,784) | layout targets |
| utilization | 52% | route-5: 51.7% | layout targets |
| outline | frozen: core 532.224 x 342.360 um, die 536.544 x 346.680 um | equal to the database unit; fails on a copy one site narrower and on a changed setting | floorplan check, `make floorplan-fault` |
| aspect | 1.6:1 | 1.555:1 core, 1.548:1 die (deviation, see the specification) | floorplan |
| placed cells | about 50,000 (requirements' estimate); about 94,000 (corrected plan, the specification's Floorplan, Size) | route-5: 88,784 without fill and taps, from 83,431 synthesized; route-2: 110,957 | route-5, route-2 |
| global route overflow | none | 0 | every routed run |
| detailed route | no violation, in reasonable time | route-5: 0 violations, 1,939 s and 20.3 GB on 8 threads; the ECO stage routed its 593 changed nets and kept 89,548, 0 violations (1,308 s, 23.3 GB) | route-5 |
| DRC | no violation of a judged rule | 0 in the 378 windows sampled (258 rules) | route-5 sign-off |
| LVS | pins on their nets | pass (pins traced, 0 opens and shorts; the kit has no LVS deck) | route-5 sign-off |
| static IR drop | at most 3% per rail | route-5: VDD 1.20% (8.4 mV), VSS 1.84% (12.9 mV), worst beside core_clk_chain_1 and core_clk_feed_1, cells of the north-west clock chain (release-1.0.1: 1.35%, 1.88%) | route-5 sign-off |
| power | reported | route-5: 96.31 mW at TT over the workload (clock power 17.2 mW) (release-1.0.1: 100.06 mW) | route-5 sign-off |
| scan flush | every chain | route-5 final netlist: 8 chains, 11,998 flops, pass | `make scan-flush` |
| four-state after reset | no unknown control output, scan_out included | pass on the RTL and on route-5's final netlist, judged from 20 ns | `make four-state`, `make four-state-netlist` |
| lane skew report | each lane within +-60 ps at SS and FF, lane to lane at most 40 ps | route-5: PASS, -34.3 ps SS, -12.8 ps FF, 2.2 and 1.4 ps lane to lane (handoff/lane_skew.txt); fails on a lane moved out of its window and on missing parasitics (`make lane-fault`, route-5: +86.8 ps SS, exit 1; exit 2) | `make lane-report`, `make lane-fault` |
| hand-off models against the lane report | within 3 ps, against the report's figures without the board driver, as the models are written | **route-5: FAIL, 3.96 ps at SS**, 1.32 ps at FF (release-1.0.1: 1.83 and 0.62 ps); `make model-fault` fails with it, since its unchanged copy must pass first | `make views` (scripts/check_lane_model.py), `make model-fault` |
| floorplan and scan rules | pass | route-5: pass (placed database) | `make check_floorplan` |
| sign-off | SIGNOFF PASS | route-5, from 9925566 with its views committed: whole run with `--record`, SIGNOFF PASS, 29 groups passed, rebuilt 6 of 6, record written. release-1.0: SIGNOFF PASS with the release bars and its own views (a6f51e4) | runs/route-5.signoff.txt |

## Open items

- **core_clk skew on route-5.** 100.7 ps at SS against 80 (75.6 TT, 62.2 FF). The lane
  cluster's leaf, which the tree stage aims 35 ps ahead of the mean arrival on placement
  estimates (and placed 36 ps ahead), arrives 37 ps earlier after detailed routing and
  extraction, while the latest flops arrive 9 ps later (runs/route-5.rst). fwd_clk reaches
  its pin at 372.9 ps at SS against 420, so a smaller aim (LANE_CLOCK_ADVANCE_PS) would
  fit. Only one buffer feeds the cluster alone, so no flavour swap on the routed database
  can move it by the 21 ps needed. A trial on route-5's placement with
  LANE_CLOCK_ADVANCE_PS = 10 on make's command line (run cts-3, through the ECO stage)
  gave 74.5 ps at SS, 55.5 at TT and 48.2 at FF, with fwd_clk at 379.3 ps (runs/cts-3.rst).
  It was not signed off, and the committed setting is still route-5's 35 ps.
- **Hand-off models' lane check on route-5.** The model writer's own delay calculation
  puts fwd_clk 10.0 ps later than the lane report at SS and the lanes 6.5 ps later, so
  the skews differ by 3.96 ps against the check's 3 ps. The lane trim chose RVT cells on
  fwd_clk's path this time; with low-VT cells there (release-1.0.1) the difference was
  1.83 ps. The cause inside the writer was not found. `make model-fault` fails with it.
- **Lane window.** The lanes keep +1.14 ps of output hold at SS and +1.35 ps of output
  setup at FF in route-5's sign-off, and +1.35 ps of hold at FF in the shift mode, where
  the lanes are plain core_clk outputs. The specification's lane window section gives what
  bounds it. The trim's shift figure at FF was 3.3 ps higher than sign-off's, because the
  two pick another register as the mean arrival there.
- **Flow report against sign-off on hold.** The ECO stage's report, with both corners in
  one session, ends at -3.2 ps of hold on three endpoints; the sign-off, one corner a
  session, reads +2.0 ps at FF.
- **A CONTROL request written at the realignment edge is lost.** After a reset of
  core_rst_n, a request written at the pclk edge at which the request bits realign (the
  sixth after the later release) is dropped, because the realignment overrides the write.
  The specification states it. No bench run writes at that edge, and the RTL is unchanged.
- **Reset assertion through one flop.** An edge-asserted synchronizer's second stage
  samples the first stage's asynchronous change, so a metastable second stage has one
  clock cycle less the reset tree's delay to settle before the registers take it.
- **The FIFO's read valid is judged at the ports.** The bench reads no internal signal,
  so the new check of an mi_rst_n assertion at a record pop judges record_valid by whether
  the record popped in that cycle joins the queue.
- **Release 1.0.1's second build** was not made; the RTL it would rebuild is superseded.
- **ECO stage.** It routes only the nets that its repair changed, but the router's first
  pass still visits the whole block, and its memory is that of a full detailed route
  (route-5: 1,308 s and 23.3 GB on 8 threads).
- **IR drop share.** In route-5's sign-off VDD drops 1.20% (8.4 mV) and VSS 1.84% (12.9 mV) from
  the M9 pins, worst beside the north-west clock chain at (102.8, 339.4) um. The limit of
  3% is met; the 1% that the specification designs the block for is not.
- **DRC sampling.** The sign-off command runs the deck on a fifth of the die's windows
  in each run; other windows are drawn with `--seed`.
- **Model and RTL differ in untested corner cases** (documented in the specification's
  verification section): a first or relock PPS edge within 128 cycles of a snap, the
  cycle at which a disable acts, and the test that flushes a writer behind its head.
  The bench does not reach them.
- **Rate run.** A whole one-sample slip at 20 ppm needs about 5.5 ms of core time; the
  bench checks the pacing in 175-slot windows and the count against the time base
  instead.
- **Loop gains.** The rate loop paces every sample by its due time on the time base and
  has no gain to program, so the requirements' APB loop gains have no register (listed
  as a deviation in the specification).
- **Mutant survivors.** Two remain: the reset of the time base's current increment
  (no port shows it, because the next increment resets to the same value) and the
  parser status crossing's hold condition (visible only with mi_clk slower than half of
  pclk).
- **Not run for route-5:** `make model` (Murphi), `make signoff` as one command (its
  parts were run one by one, runs/route-5.rst), a second build to compare checksums
  with, dynamic IR drop and flat timing with a top level.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (top `fujara_sfn`) |
| tb/ | self-checking top-level testbench (twelve sign-off runs and the latency sweep, `+test=NAME`) |
| model/ | Python reference model, its unit tests, and the Murphi models (`model/murphi`) |
| tests/cases/ | test inputs written by the project (the reference scenario's expected words) |
| tests/four_state/, tests/scan/, tests/power/ | benches of the four-state reset simulation and the scan flush, and the counter and cell models of the memory activity run |
| tests/lane_fault/, tests/model_fault/, tests/floorplan_fault/ | harnesses that feed the lane report, the hand-off models' check and the floorplan check bad inputs |
| constraints/ | SDC by mode: `fujara_sfn_func.sdc`, `fujara_sfn_shift.sdc` |
| flow/ | synthesis, floorplan, power grid, placement, scan, clock tree, routing and finish stages (OpenROAD Tcl, Python on OpenDB, yosys) |
| scripts/ | the project's own checks: floorplan and scan targets, four-state reset simulation, scan flush, layout targets (clock skew and insertion, fwd_clk, lanes, utilization, SLVT share), memory access rate, lane skew report, latency table; and the generators of the hand-off views, the pin order and the tree's picture |
| handoff/ | hand-off views for the top level (LEF, Liberty, SDC, pin order, lane report), generated |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review (reStructuredText) |
| runs/ | run table and records |

## Tools

The project needs the installed sign-off command `signoff` (judges RTL, bench,
netlists, timing, layout and decks; only `SIGNOFF PASS` is signed off), Verilator,
Icarus Verilog, Yosys with read_slang, OpenROAD, KLayout and Python 3 with pytest. The
platform files come from the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`; nothing of it is copied here. `make model` needs the Debian
package rumur.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, model tests, four-state reset simulation, synthesis to placement, floorplan check, `signoff run --early` on the placed database, and the floorplan check on bad inputs |
| `make function` | bench, coverage and mutants through the sign-off command |
| `make bench` | the twelve bench runs on the RTL |
| `make model-test` | reference model unit tests |
| `make model` | Murphi models (outside CI) |
| `make flow` | synthesis, floorplan, placement and the floorplan check |
| `make early` | constraints and taps on the placed database |
| `make four-state` | four-state reset simulation of the RTL in Icarus |
| `make backend` | scan, clock trees, routing, ECO, lane trim, fill, final netlist, DEF and GDS (route-5: detailed routing 32 minutes and 20 GB on 8 threads, the ECO stage 22 minutes and 23 GB, the lane trim 8 minutes; about 1 h 40 min from synthesis to GDS) |
| `make signoff` | every stage, the views, then `signoff run signoff/fujara_sfn.toml -j 8` (whole, both modes, SS, TT and FF; `SIGNOFF_FLAGS=--release` adds the release bars; the command refuses `--record` beside `--release`) and the own checks below, then `make build-record`; fails if any part fails |
| `make scan-flush` | traces and flushes all eight scan chains of the final netlist in Icarus |
| `make four-state-netlist` | four-state reset simulation of the final netlist |
| `make layout-targets` | core_clk skew and insertion, fwd_clk arrival, lane skew, utilization and SLVT share, one corner a session |
| `make macro-activity` | memory access rate over the workload run, behind the memories' power estimate |
| `make lane-report RUN=name` | each lane's skew to fwd_clk at the pins from extracted parasitics, SS and FF, copied to handoff/lane_skew.txt; also the arrivals without the board driver, for the models' check |
| `make lane-fault` | the lane report on a copy of the final database with lane_data[0] slowed, and with the parasitics missing; passes only if the report fails on both (about 5 minutes) |
| `make model-fault` | the models' lane check on a copy of the models with lane_data[0]'s arc 5 ps late, and on a lane report without its figures under the models' condition; passes only if the check fails on both and passes on the unchanged copy |
| `make floorplan-fault` | the floorplan check on the floorplan, on a copy one site narrower and with CORE_WIDTH_UM changed in a copy of the settings; passes only if the check passes on the first and fails on the outline and on the setting |
| `make pin-order RUN=name` | the pin order view, handoff/pin_order.txt, with the bus, IFFT and lane order checks |
| `make build-record RUN=name` | stage times, peak memory and checksums of every stage result and view, in reports/build_record.txt of the build |
| `make views RUN=name` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) in the build folder; `make views-publish` copies the text views to handoff/ |
| `make latency RUN=name` | emission latency sweep on the RTL and the final netlist, every mode, 8 netlist simulations side by side (route-4: 25 minutes; route-5 with 4 beside a sign-off run: 38 minutes), runs/latency.rst |
