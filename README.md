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

*Final layout of run route-8 (die 536.5 x 346.7 um): 24 macros in two rows, the logic in
the central strip, fill hidden. The picture is written by the finish stage and scaled
down with ImageMagick. The clock tree is drawn in runs/images/tree.png.*

**Status: release 1.0 is signed off. The current RTL and flow are laid out as run
route-8, which passes the whole sign-off (SIGNOFF PASS, 29 groups) and every own check
that was run.** The RTL keeps a CONTROL request written at the pclk edge at which the
request bits realign after a reset (commit 89421a2), so every request written
while the bits realign is kept, and the bench's resets run writes one at every edge from
the release until STATUS[1] is set, after core_rst_n and after presetn (1634e0c). It
asserts every reset synchronizer output that the logic uses on a clock edge, and only
each ready port is gated at once, by its own interface's reset alone (20971b7). The flow
holds the outline frozen at commit 0ab7dd6 (core 532.224 x 342.360 um, die 536.544 x
346.680 um), and the floorplan check compares the core and die with it. The tree stage
aims the lane cluster's leaf 10 ps ahead of the common arrival (75992c4) and counts the
pads ahead of core_clk's tree to the nearest pad (0a8f616), which keeps core_clk's
insertion at 327.2 ps at SS against 350. route-8 is the layout that the flow of 0a8f616
gives, its views are committed in a07f73d, and the whole sign-off run with `--record`
from a clone of a07f73d wrote runs/signoff.csv (runs/route-8.rst). route-7, the first
layout of 89421a2, missed core_clk insertion with 350.7 ps at SS and was stopped
(runs/route-7.rst). No second build of route-8 was made; route-6's second build from an
empty folder gave the same GDS, netlist, parasitics and views. Every open item is listed
below; signoff/pending has no row.

## Targets and results

Each figure names its run. route-8 is the current layout described above; its timing
figures come from the whole sign-off run and its clock figures from `make
layout-targets`. route-6 is the layout of the RTL before the request mend
(runs/route-6.rst), route-5 the layout before the lane lead changed (runs/route-5.rst),
release-1.0.1 the first build of release 1.0.1 (runs/release-1.0.1.rst) and release-1.0
release 1.0 (runs/release-1.0.rst), given beside them. route-4, route-3 and route-2 are
earlier layouts (runs/route-4.rst, runs/route-3.rst, runs/route-2.rst).

| target | limit | measured | source |
|---|---|---|---|
| throughput, all channels | at least 36.5 MS/s | 36.571 MS/s | bench workload |
| throughput, slowest channel | at least 9.13 MS/s | 9.143 MS/s | bench workload |
| emission latency | at most 19 cycles, equal at every offset and mode | 19 in every run, and in all 336 cases (every channel, FFT size, guard fraction and the three offsets) of the RTL sweep and of the route-8 netlist sweep | bench; runs/latency.rst |
| bench runs | all pass, on RTL and on both netlists | 12 of 12 on the RTL; gatesim 24 of 24 (synthesized and final netlists) | route-8 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | route-8 sign-off |
| coverage | 90% of lines and branches | 99.7% lines, 97.6% branches | route-8 sign-off |
| equivalence and RTL match | proved | pass | route-8 sign-off |
| resets between clock edges | mi_tready changes only at mi_clk edges but for its own reset; a record popped at an mi_rst_n assertion becomes a target | pass on the RTL and both netlists; both checks fail on the RTL before the mend (8ff6679) | bench run resets |
| CONTROL request while the request bits realign | kept at every edge, after core_rst_n and after presetn | pass on the RTL (edges 1 to 18 after core_rst_n, 4 to 18 after presetn) and in gatesim on both netlists; fails at edge 6 after both resets on the RTL before the mend (d7d49f9, 6 errors) | bench run resets |
| setup, every mode and corner | no negative slack | route-8: met, +30.1 ps on core paths at SS, lane outputs +17.0 ps SS, +7.6 TT, +3.29 FF (route-6: +22.4; lanes +17.9, +7.4, +2.64) | route-8 sign-off |
| hold and removal | no negative slack | route-8: met, hold +3.06 ps at FF, lane output hold +4.29 ps at SS and +12.1 ps at FF in the shift mode, removal +18.1 ps at FF (route-6: +1.43, +2.99, +12.7, +8.8; route-2: -18.9, -12.5 and -8.0 ps) | route-8 sign-off |
| port skew, core_clk port registers | at most 50 ps | route-8: 25.5 ps SS, 13.3 TT, 10.8 FF, earliest u_delay.input_data[3] at SS (route-6: 32.0 ps SS) | route-8 sign-off |
| clock slew, signal slew | at most 60 ps clock (TT), 320 ps | route-8: 34.1 ps, 282.5 ps (route-6: 35.2 ps, 285.5 ps) | route-8 sign-off |
| core_clk skew, flops and macro clock pins | at most 80 ps | route-8: 69.9 ps SS, 47.8 TT, 37.4 FF; the lane cluster is the early end (route-6: 74.5, 55.5, 48.2; route-5: 100.7, 75.6, 62.2, missed at SS) | layout targets |
| core_clk insertion | at most 350 ps | route-8: 327.2 ps SS, 261.3 TT, 230.9 FF (route-7: 350.7 SS, missed; route-6: 339.2, 275.3, 243.7) | layout targets |
| fwd_clk arrival at its pin | at most 420 ps | route-8: 375.8 ps SS, 294.7 TT, 255.3 FF (route-6: 384.9 SS) | layout targets |
| lane skew to fwd_clk at the pins | within +-60 ps at SS and FF | route-8: -33.8 ps SS, -12.9 ps FF (route-6: -35.0, -12.4) | layout targets, lane report |
| lane to lane | at most 40 ps | route-8: 2.4 ps SS, 1.0 ps FF | layout targets |
| hold buffers | a small fraction of route-2's 22,731 | route-8: 665 after the tree and 75 at global route; the ECO stage added 179 cells, 176 of them hold buffers (route-6: 629, 86 and 301 cells) | runs/route-8.rst |
| SLVT share | at most 35% of cells | route-8: 2.4% (2,184 of 89,946) | layout targets |
| utilization | 52% | route-8: 51.9% | layout targets |
| outline | frozen: core 532.224 x 342.360 um, die 536.544 x 346.680 um | equal to the database unit; fails on a copy one site narrower and on a changed setting | floorplan check, `make floorplan-fault` |
| aspect | 1.6:1 | 1.555:1 core, 1.548:1 die (deviation, see the specification) | floorplan |
| placed cells | about 50,000 (requirements' estimate); about 94,000 (corrected plan, the specification's Floorplan, Size) | route-8: 89,946 without fill and taps, from 83,835 synthesized; route-2: 110,957 | route-8, route-2 |
| global route overflow | none | 0 | every routed run |
| detailed route | no violation, in reasonable time | route-8: 0 violations, 2,607 s and 19.5 GB on 8 threads; the ECO stage routed its 358 changed nets and kept 90,944, 0 violations (2,289 s, 23.1 GB) | route-8 |
| DRC | no violation of a judged rule | 0 in the 378 windows sampled (258 rules) | route-8 sign-off |
| LVS | pins on their nets | pass (pins traced, 0 opens and shorts; the kit has no LVS deck) | route-8 sign-off |
| static IR drop | at most 3% per rail | route-8: VDD 1.12% (7.8 mV), VSS 1.51% (10.6 mV), worst at core_clk_chain_1, a cell of the north-west clock chain (route-6: 1.21%, 1.85%) | route-8 sign-off |
| power | reported | route-8: 95.28 mW at TT over the workload (clock power 16.2 mW) (route-6: 96.34 mW) | route-8 sign-off |
| scan flush | every chain | route-8 final netlist: 8 chains, 11,998 flops, pass | `make scan-flush` |
| four-state after reset | no unknown control output, scan_out included | pass on the RTL and on route-8's final netlist, judged from 20 ns | `make four-state`, `make four-state-netlist` |
| lane skew report | each lane within +-60 ps at SS and FF, lane to lane at most 40 ps | route-8: PASS, -33.8 ps SS, -12.9 ps FF, 2.4 and 1.0 ps lane to lane (handoff/lane_skew.txt); fails on a lane moved out of its window and on missing parasitics (`make lane-fault`, route-8: +83.7 ps SS, exit 1; exit 2) | `make lane-report`, `make lane-fault` |
| hand-off models against the lane report | within 3 ps, against the report's figures without the board driver, as the models are written | route-8: PASS, 0.56 ps at SS, 0.12 ps at FF (route-5: 3.96 ps at SS, failed); `make model-fault` passes: the unchanged models pass, a lane arc 5 ps late and a report without the models' condition fail | `make views` (scripts/check_lane_model.py), `make model-fault` |
| floorplan and scan rules | pass | route-8: pass (placed database) | `make check_floorplan` |
| sign-off | SIGNOFF PASS | route-8, from a07f73d with its views committed: whole run with `--record`, SIGNOFF PASS, 29 groups passed, rebuilt 6 of 6, record written (6,805 s, 19.9 GB). release-1.0: SIGNOFF PASS with the release bars and its own views (a6f51e4) | runs/route-8.signoff.txt |

## Open items

- **Lane cluster's leaf against the tree stage's estimate.** After detailed routing and
  extraction the leaf arrives 39 to 41 ps earlier than the tree stage's estimate on
  placement (route-5, route-6 and route-8). The aim of 10 ps absorbs it, with 10.1 ps of
  the skew limit left at SS in route-8 (69.9 ps against 80); the estimate's error itself
  is not removed.
- **Tree estimate against the routed tree.** The tree stage balances on placement
  estimates. In route-7 the latest sink came out 28 ps later than the estimate of its
  gate-level cell, and insertion missed its limit, while route-6 and route-8 stayed 11
  and 23 ps inside it. The pad ahead of the tree (0a8f616) mends route-7's case; how far
  the estimate may be off elsewhere in the tree was not measured.
- **Hand-off models on RVT lane cells.** With fwd_clk's inverter and output buffer at
  RVT (route-5) the model writer's delays on fwd_clk's path ran 3.5 ps later than the
  lanes' against the lane report, and the models' check failed with 3.96 ps. route-6's
  and route-8's trims kept those cells at low VT and the check passes with 0.56 ps; route-7's
  trim had chosen the inverter at RVT, and its views were not written. Why the writer
  times the RVT cells there differently was not found, and the trim does not avoid them.
- **Lane window.** The lanes keep +3.29 ps of output setup at FF and +4.29 ps of output
  hold at SS in route-8's sign-off, and +12.1 ps of hold at FF in the shift mode, where
  the lanes are plain core_clk outputs. The trim read that shift hold at +8.04 ps, 4.1 ps
  below sign-off, because the two pick another register as the mean arrival there. The
  specification's lane window section gives what bounds it.
- **Flow report against sign-off on hold.** The ECO stage's report, with both corners in
  one session, ended at +3.1 ps of hold in route-8 (route-6: -3.3 ps); the sign-off, one
  corner a session, reads +3.06 ps at FF.
- **Only the load request is swept.** The bench writes the load request at every edge
  while the request bits realign; the delay and guard injection requests share the
  mended path but are not written there. Late-resolving synchronizers are not simulated,
  so the realignment edge is always the sixth.
- **Reset assertion through one flop.** An edge-asserted synchronizer's second stage
  samples the first stage's asynchronous change, so a metastable second stage has one
  clock cycle less the reset tree's delay to settle before the registers take it.
- **The FIFO's read valid is judged at the ports.** The bench reads no internal signal,
  so the check of an mi_rst_n assertion at a record pop judges record_valid by whether
  the record popped in that cycle joins the queue.
- **Release 1.0.1's second build** was not made; the RTL it would rebuild is superseded.
- **route-8's second build** was not made. route-6's was, and matched.
- **ECO stage.** It routes only the nets that its repair changed, but the router's first
  pass still visits the whole block, and its memory is that of a full detailed route
  (route-8: 2,289 s and 23.1 GB on 8 threads).
- **IR drop share.** In route-8's sign-off VDD drops 1.12% (7.8 mV) and VSS 1.51%
  (10.6 mV), worst at core_clk_chain_1, a cell of the north-west clock chain. The limit
  of 3% is met; the 1% that the specification designs the block for is not.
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
- **Carry look-ahead.** The pps run reaches seconds that begin on the carry out of the
  fraction's low word through an all-ones high word, and matches a target in the first
  cycle of each. No run gives a high word that a wrong bitwise test could take for all
  ones when it is not (one value for each sum of increments and low carry). This part
  of the pps run was added after route-8 and has run on the RTL only, not on its
  netlists.
- **Placement repeats but for one cell's orientation.** A second build of route-6 from
  an empty folder gave every stage result and view equal byte for byte from the scan
  stage on, the GDS and the models included, but its 3_place.odb had one cell mirrored
  (runs/route-6.rst). The cause in the placer was not looked for.
- **Not run for route-8:** `make model` (Murphi), `make signoff` as one command (its
  parts were run one by one, runs/route-8.rst), dynamic IR drop and flat timing with a
  top level.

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
| `make backend` | scan, clock trees, routing, ECO, lane trim, fill, final netlist, DEF and GDS (route-6: detailed routing 28 minutes and 20 GB on 8 threads, the ECO stage 23 minutes and 23 GB, the lane trim 8 minutes; route-5 took about 1 h 40 min from synthesis to GDS) |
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
| `make latency RUN=name` | emission latency sweep on the RTL and the final netlist, every mode, 8 netlist simulations side by side (route-4: 25 minutes; route-6 with 4 beside a sign-off run: 44 minutes), runs/latency.rst |
