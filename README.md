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

*Final layout of release 1.0.1's first build, run release-1.0.1 (die 536.5 x 346.7 um): 24 macros in two
rows, the logic in the central strip, fill hidden. The picture is written by the finish
stage and scaled down with ImageMagick. The clock tree is drawn in runs/images/tree.png.*

**Status: release 1.0 is signed off; release 1.0.1 has its first build.** Release 1.0
is run release-1.0 (`make signoff` from a clean clone of commit a4c0d85, doc/release-1.0.rst):
with its own views committed (a6f51e4), `signoff run --release` on its layout ended
**SIGNOFF PASS**. A clean rebuild of it could not pass, because two builds of that flow
never gave the same layout. Release 1.0.1 rebuilds the same frozen RTL (commit 0ab7dd6)
and outline with a flow that repeats: the scan stage no longer destroys cells in a
Python set's hash order, the ECO stage routes only the nets that its repair changed, the
clock tree pads branches to the nearest pad, and the hand-off models' check compares
like with like (doc/release-1.0.1.rst). Its first build, run release-1.0.1, is `make
signoff RUN=release-1.0.1 SIGNOFF_FLAGS='--release --record'` from a clean clone of
commit e449c6e with an empty build folder (00:53 to 02:53 UTC on 2026-12-27). Every stage and own check passed, the hand-off models' check too, and make ended with status 2: the sign-off command refused the release bars together with `--record` inside it, and the build record failed on a time file that `make signoff` never writes (fixed since). On the same layout, with its views committed (9b446d1), the whole run with the release bars passed 29 groups, rebuilt 6 of 6, and failed only the record check, against route-4's power figure (100.06 mW against 96.01); the `--record` run ended SIGNOFF PASS and wrote runs/signoff.csv. Its views, lane
report and sign-off record are committed here (handoff/, runs/signoff.csv). The second
clean build, from this commit, which must end with make's status 0, SIGNOFF PASS and the first build's
checksums, has not been run yet. RTL freeze is declared at commit 0ab7dd6, and the
outline is frozen with it (core 532.224 x 342.360 um, die 536.544 x 346.680 um, derived
in the specification's floorplan section). Every open item is listed below; signoff/pending
has no row.

## Targets and results

Each figure names its run. release-1.0.1 is the first build of release 1.0.1: the final
layout that `make signoff` built from a clean clone of commit e449c6e with an empty build
folder, measured with the own checks, and the whole sign-off runs on that layout from
commit 9b446d1 (e449c6e with its views committed), one with the release bars and one
with `--record`, which wrote runs/signoff.csv (runs/release-1.0.1.rst). release-1.0 is
release 1.0 (runs/release-1.0.rst), whose figures are given beside them. route-4,
route-3 and route-2 are earlier layouts (runs/route-4.rst, runs/route-3.rst,
runs/route-2.rst).

| target | limit | measured | source |
|---|---|---|---|
| throughput, all channels | at least 36.5 MS/s | 36.571 MS/s | bench workload |
| throughput, slowest channel | at least 9.13 MS/s | 9.143 MS/s | bench workload |
| emission latency | at most 19 cycles, equal at every offset and mode | 19 in every run, and in all 336 cases (every channel, FFT size, guard fraction and the three offsets) of the RTL sweep and of the release-1.0.1 netlist sweep | bench; runs/latency.rst |
| bench runs | all pass, on RTL and on both netlists | 12 of 12 on the RTL; gatesim 24 of 24 (synthesized and final netlists) | release-1.0.1 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | release-1.0.1 sign-off |
| coverage | 90% of lines and branches | 99.6% lines, 97.4% branches | release-1.0.1 sign-off |
| equivalence and RTL match | proved | pass | release-1.0.1 sign-off |
| setup, every mode and corner | no negative slack | release-1.0.1: met, +28.1 ps on core paths at SS, lane outputs +16.4 ps SS, +6.4 TT, +1.4 FF (release-1.0: +9.9; lanes +1.3 FF) | release-1.0.1 sign-off |
| hold and removal | no negative slack | release-1.0.1: met, hold +3.2 ps at FF, lane output hold +2.6 ps at SS, removal +14.5 ps at FF (release-1.0: +1.8, +2.0, +19.8; route-2: -18.9, -12.5 and -8.0 ps) | release-1.0.1 sign-off |
| port skew, core_clk port registers | at most 50 ps | release-1.0.1: 37.9 ps SS, 26.7 TT, 21.3 FF, earliest u_delay.input_data[3] at SS (release-1.0: 46.9 ps SS, earliest u_reset_ready.u_stage1) | release-1.0.1 sign-off |
| clock slew, signal slew | at most 60 ps clock (TT), 320 ps | release-1.0.1: 36.4 ps, 293.5 ps | release-1.0.1 sign-off |
| core_clk skew, flops and macro clock pins | at most 80 ps | release-1.0.1: 79.5 ps SS, 57.2 TT, 43.0 FF (the lane cluster's 35 ps lead sets the low end); release-1.0: 68.2, 45.8, 48.4; route-3: 80.1, 74.7, 86.2; route-2: 148.0, 98.7, 76.8 | layout targets |
| core_clk insertion | at most 350 ps | release-1.0.1: 336.8 ps SS, 271.1 TT, 238.1 FF; release-1.0: 325.3, 259.0, 237.6; route-3: 367.9, 317.3, 296.7; route-2: 466.1, 357.9, 303.2 | layout targets |
| fwd_clk arrival at its pin | at most 420 ps | release-1.0.1: 377.7 ps SS, 297.5 TT, 258.6 FF; release-1.0: 377.7 SS; route-2: 478.5 SS | layout targets |
| lane skew to fwd_clk at the pins | within +-60 ps at SS and FF | release-1.0.1: -35.3 ps SS, -10.8 ps FF; release-1.0: -35.8, -11.0; route-2: -46.8, -24.3 | layout targets, lane report |
| lane to lane | at most 40 ps | release-1.0.1: 2.2 ps SS, 0.9 ps FF | layout targets |
| hold buffers | a small fraction of route-2's 22,731 | release-1.0.1: the hold repairs report 647 inserted after the tree, 126 at global route and 180 in the ECO stage, 953 in all (release-1.0: 888) | runs/release-1.0.1.rst |
| SLVT share | at most 35% of cells | release-1.0.1: 2.7% (2,409 of 89,274) | layout targets |
| utilization | 52% | release-1.0.1: 51.8% | layout targets |
| aspect | 1.6:1 | 1.555:1 core, 1.548:1 die (deviation, see the specification) | floorplan |
| placed cells | about 50,000 (requirements' estimate); about 94,000 (corrected plan, the specification's Floorplan, Size) | release-1.0.1: 89,274 without fill and taps (release-1.0: 88,983), from 83,457 synthesized; route-2: 110,957 | release-1.0.1, route-2 |
| global route overflow | none | 0 | route-2, route-3, route-4, release-1.0, release-1.0.1 |
| detailed route | no violation, in reasonable time | release-1.0.1: 0 violations, 1,757 s and 19.9 GB on 8 threads; the ECO stage routed its 362 changed nets and kept 90,268, 0 violations (1,343 s, 23.5 GB); release-1.0: 3,105 s on 4 threads, and every net routed again in the ECO stage (3,359 s); route-2: 7,935 s, 41.0 GB | release-1.0.1 |
| DRC | no violation of a judged rule | 0 in the 378 windows sampled (258 rules) | release-1.0.1 sign-off |
| LVS | pins on their nets | pass (pins traced, 0 opens and shorts; the kit has no LVS deck) | release-1.0.1 sign-off |
| static IR drop | at most 3% per rail | release-1.0.1: VDD 1.35%, VSS 1.88%, worst beside core_clk_chain_1, an inverter of the north-west clock chain (release-1.0: 1.31%, 1.72%; route-2: 1.01%, 0.87%) | release-1.0.1 sign-off |
| power | reported | release-1.0.1: 100.06 mW at TT over the workload (sign-off; release-1.0: 96.0 mW, clock power 20.9 mW against 16.9); in route-2 (89.5 mW) 67.7 mW of it was the memory Liberty's clock-pin power at every edge, with the memories at 3 mW per access cycle scaled by their 0.74% access rate (an estimate) | release-1.0.1 sign-off, route-2 |
| scan flush | every chain | release-1.0.1 final netlist: 8 chains, 11,997 flops, pass | `make scan-flush` |
| four-state after reset | no unknown control output, scan_out included | pass on the RTL and on release-1.0.1's final netlist, scan_out judged | `make four-state`, `make four-state-netlist` |
| lane skew report | each lane within +-60 ps at SS and FF, lane to lane at most 40 ps | release-1.0.1: PASS, -35.3 ps SS, -10.8 ps FF, 2.2 and 0.9 ps lane to lane (handoff/lane_skew.txt); fails on a lane moved out of its window and on missing parasitics (`make lane-fault`, release-1.0.1: +83.8 ps SS, exit 1; exit 2) | `make lane-report`, `make lane-fault` |
| hand-off models against the lane report | within 3 ps, against the report's figures without the board driver, as the models are written | release-1.0.1: PASS, 1.83 ps at SS, 0.62 ps at FF (release-1.0, against the judged figures: FAIL, 3.52 and 0.52 ps); fails on a lane arc moved by 5 ps (`make model-fault`) | `make views` (scripts/check_lane_model.py), `make model-fault` |
| floorplan and scan rules | pass | release-1.0.1: pass (placed database) | `make check_floorplan` |
| sign-off | SIGNOFF PASS, release bars | release-1.0.1, on its layout from commit 9b446d1 (its views committed): with `--release`, SIGNOFF FAIL on the record check alone (power 100.06 mW against route-4's recorded 96.01 mW), 29 groups passed, rebuilt 6 of 6; with `--record`, SIGNOFF PASS, which wrote runs/signoff.csv. release-1.0: SIGNOFF PASS with its own views committed (a6f51e4). A release-bar PASS of release-1.0.1 awaits its second build | runs/release-1.0.1.signoff.txt |

## Open items

- **Release 1.0.1's second build.** The release asks for a second build from a clean
  checkout of the commit that holds the first build's views and record, ending with
  make's status 0, SIGNOFF PASS (rebuilt 6 of 6) and checksums equal to the first
  build's (runs/release-1.0.1.rst lists them). It has not been run. The repeat tests
  behind it: two builds with PYTHONHASHSEED 1 and 2 gave identical databases through
  global routing, the release build's global routes and detailed routes equal theirs,
  and detailed routing gave the same database on 4 and 8 threads.
- **Clock skew margin.** Padding branches to the nearest pad took the port skew from
  46.9 to 37.9 ps at SS, but the latest flops now arrive 11.5 ps later, and core_clk's
  skew of 79.5 ps at SS (release-1.0: 68.2), whose low end is the lane cluster's
  intended 35 ps lead, keeps 0.5 ps to its 80 ps limit.
- **Power and the record.** Power rose from 96.01 to 100.06 mW (clock power 16.9 to
  20.9 mW: more pads and 65 more hold buffers), which failed the record check against
  route-4's figures in the run with the release bars; runs/signoff.csv now holds
  release-1.0.1's figures.
- **Lane window.** The lanes keep +1.4 ps of output setup at FF and +2.6 ps of output
  hold at SS in release-1.0.1's sign-off (release-1.0: +1.3 and +2.0). The specification's lane window section gives what
  bounds it: the timer credits the shared tree's rise and fall difference, so a
  balanced feed would not help, and what is left of the 52 ps window is set by the 5%
  derate on the unshared output paths and by the clock path's drift between corners.
  No change was made.
- **ECO stage.** It now routes only the nets that its repair changed, but the router's
  first pass still visits the whole block, and its memory is that of a full detailed
  route (release-1.0.1: 1,343 s and 23.5 GB on 8 threads). The run with one inserted buffer that would isolate the router's
  behaviour on a single net was not made.
- **Model check margin.** The models' lane skew agrees with the report's figures
  without the driving cell within 1.83 ps at SS and 0.62 ps at FF; what remains is the model writer's own
  delay calculation, 3 to 8 ps later than the report's in absolute terms, whose cause
  was not found. A lane arc moved by less than about 4.8 ps would pass the check.
- **IR drop share.** In release-1.0.1's sign-off VDD drops 1.35% (9.4 mV) and VSS 1.88%
  (13.2 mV) from the M9 pins, worst beside core_clk_chain_1, an inverter of the
  north-west clock chain at (102.8, 339.4) um (release-1.0: 1.31% and 1.72%; route-2
  1.01% and 0.87%). The limit of 3% is met; the 1% that
  the specification designs the block for is not.
- **DRC sampling.** The sign-off command runs the deck on a fifth of the die's windows
  (378 of 1,890) in each run; other windows are drawn with `--seed`.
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

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (top `fujara_sfn`) |
| tb/ | self-checking top-level testbench (twelve sign-off runs and the latency sweep, `+test=NAME`) |
| model/ | Python reference model, its unit tests, and the Murphi models (`model/murphi`) |
| tests/cases/ | test inputs written by the project (the reference scenario's expected words) |
| tests/four_state/, tests/scan/, tests/power/ | benches of the four-state reset simulation and the scan flush, and the counter and cell models of the memory activity run |
| tests/lane_fault/, tests/model_fault/ | harnesses that feed the lane report and the hand-off models' check bad inputs |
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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, model tests, four-state reset simulation, synthesis to placement, floorplan check, `signoff run --early` on the placed database |
| `make function` | bench, coverage and mutants through the sign-off command |
| `make bench` | the twelve bench runs on the RTL |
| `make model-test` | reference model unit tests |
| `make model` | Murphi models (outside CI) |
| `make flow` | synthesis, floorplan, placement and the floorplan check |
| `make early` | constraints and taps on the placed database |
| `make four-state` | four-state reset simulation of the RTL in Icarus |
| `make backend` | scan, clock trees, routing, ECO, lane trim, fill, final netlist, DEF and GDS (release-1.0.1: detailed routing 29 minutes and 20 GB on 8 threads, the ECO stage 22 minutes and 24 GB; about 1 h 50 min from synthesis to GDS) |
| `make signoff` | every stage, the views, then `signoff run signoff/fujara_sfn.toml -j 8` (whole, both modes, SS, TT and FF; `SIGNOFF_FLAGS=--release` adds the release bars; the command refuses `--record` beside `--release`) and the own checks below, then `make build-record`; fails if any part fails |
| `make scan-flush` | traces and flushes all eight scan chains of the final netlist in Icarus |
| `make four-state-netlist` | four-state reset simulation of the final netlist |
| `make layout-targets` | core_clk skew and insertion, fwd_clk arrival, lane skew, utilization and SLVT share, one corner a session |
| `make macro-activity` | memory access rate over the workload run, behind the memories' power estimate |
| `make lane-report RUN=name` | each lane's skew to fwd_clk at the pins from extracted parasitics, SS and FF, copied to handoff/lane_skew.txt; also the arrivals without the board driver, for the models' check |
| `make lane-fault` | the lane report on a copy of the final database with lane_data[0] slowed, and with the parasitics missing; passes only if the report fails on both (about 5 minutes) |
| `make model-fault` | the models' lane check on a copy of the models with lane_data[0]'s arc 5 ps late, and on a lane report without its figures under the models' condition; passes only if the check fails on both and passes on the unchanged copy |
| `make pin-order RUN=name` | the pin order view, handoff/pin_order.txt, with the bus, IFFT and lane order checks |
| `make build-record RUN=name` | stage times, peak memory and checksums of every stage result and view, in reports/build_record.txt of the build |
| `make views RUN=name` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) in the build folder; `make views-publish` copies the text views to handoff/ |
| `make latency RUN=name` | emission latency sweep on the RTL and the final netlist, every mode, 8 netlist simulations side by side (route-4: 25 minutes; release-1.0 with 4: 48 minutes), runs/latency.rst |
