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

*Final layout of release 1.0, run release-1.0 (die 536.5 x 346.7 um): 24 macros in two
rows, the logic in the central strip, fill hidden. The picture is written by the finish
stage and scaled down with ImageMagick. The clock tree is drawn in runs/images/tree.png.*

**Status: released as 1.0.** Release 1.0 is run release-1.0: `make signoff
RUN=release-1.0 SIGNOFF_FLAGS=--release`, made once from a clean clone of commit a4c0d85
with an empty build folder (12:54 to 17:18 UTC on 2026-12-26). The whole sign-off run
inside it ended SIGNOFF FAIL on one check, rebuilt, because the views committed at
a4c0d85 were route-4's. With release-1.0's own views committed (commit a6f51e4),
`signoff run signoff/fujara_sfn.toml --release` on the same layout ended **SIGNOFF
PASS** (30 groups passed), and the own layout targets pass at SS, TT and FF. `make
signoff` itself ended with status 2, because the hand-off models' check against the
lane report misses its own tolerance by 0.52 ps (open items, below). The release note,
doc/release-1.0.rst, says what 1.0 holds, which checks were run and what stays open.
RTL freeze is declared at commit 0ab7dd6, and the outline is frozen with it (core
532.224 x 342.360 um, die 536.544 x 346.680 um, derived in the specification's floorplan
section). Every open item is listed below and in signoff/pending.

## Targets and results

Each figure names its run. release-1.0 is release 1.0: the final layout that `make
signoff` built from a clean clone of commit a4c0d85, measured with the own checks, and
its two whole sign-off runs with the release bars on that layout (the one inside `make
signoff`, and the one with its views committed at a6f51e4), whose verdict lines are in
runs/release-1.0.signoff.txt; apart from rebuilt, the two agree in every check and
figure. Its flow is route-4's (commit bb4cfae, runs/route-4.rst), and it repeated
route-4's netlist and placement to the byte and every report up to global routing;
detailed routing then differed, so its
figures differ from route-4's by tenths of a ps to a few ps (runs/release-1.0.rst).
runs/signoff.csv holds route-4's sign-off figures, which release-1.0's runs matched
within the record check's 2%. route-3 and route-2 are earlier layouts
(runs/route-3.rst, runs/route-2.rst).

| target | limit | measured | source |
|---|---|---|---|
| throughput, all channels | at least 36.5 MS/s | 36.571 MS/s | bench workload |
| throughput, slowest channel | at least 9.13 MS/s | 9.143 MS/s | bench workload |
| emission latency | at most 19 cycles, equal at every offset and mode | 19 in every run, and in all 336 cases (every channel, FFT size, guard fraction and the three offsets) of the RTL sweep and of the release-1.0 netlist sweep | bench; runs/latency.rst |
| bench runs | all pass, on RTL and on both netlists | 12 of 12 on the RTL; gatesim 24 of 24 (synthesized and final netlists) | release-1.0 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | release-1.0 sign-off |
| coverage | 90% of lines and branches | 99.6% lines, 97.4% branches | release-1.0 sign-off |
| equivalence and RTL match | proved | pass | release-1.0 sign-off |
| setup, every mode and corner | no negative slack | release-1.0: met, +9.9 ps on core paths at SS, lane outputs +16.6 ps SS, +6.5 TT, +1.3 FF (route-4: +8.1; lanes +1.5 FF) | release-1.0 sign-off |
| hold and removal | no negative slack | release-1.0: met, hold +1.8 ps at FF, lane output hold +2.0 ps at SS, removal +19.8 ps at FF (route-4: +2.2, +1.8, +19.8; route-2: -18.9, -12.5 and -8.0 ps) | release-1.0 sign-off |
| port skew, core_clk port registers | at most 50 ps | release-1.0: 46.9 ps SS, 36.0 TT, 28.9 FF, earliest u_reset_ready.u_stage1 (route-4: 45.8 SS) | release-1.0 sign-off |
| clock slew, signal slew | at most 60 ps clock (TT), 320 ps | release-1.0: 33.6 ps, 286.7 ps | release-1.0 sign-off |
| core_clk skew, flops and macro clock pins | at most 80 ps | release-1.0: 68.2 ps SS, 45.8 TT, 48.4 FF; route-4: 70.2, 46.9, 46.3; route-3: 80.1, 74.7, 86.2; route-2: 148.0, 98.7, 76.8 | layout targets |
| core_clk insertion | at most 350 ps | release-1.0: 325.3 ps SS, 259.0 TT, 237.6 FF; route-4: 326.7, 260.0, 236.9; route-3: 367.9, 317.3, 296.7; route-2: 466.1, 357.9, 303.2 | layout targets |
| fwd_clk arrival at its pin | at most 420 ps | release-1.0: 377.7 ps SS, 297.4 TT, 258.4 FF; route-4: 377.2 SS; route-2: 478.5 SS | layout targets |
| lane skew to fwd_clk at the pins | within +-60 ps at SS and FF | release-1.0: -35.8 ps SS, -11.0 ps FF; route-4: -36.0, -11.2; route-2: -46.8, -24.3 | layout targets, lane report |
| lane to lane | at most 40 ps | release-1.0: 2.6 ps SS, 1.2 ps FF | layout targets |
| hold buffers | a small fraction of route-2's 22,731 | release-1.0: the hold repairs report 619 inserted after the tree, 95 at global route and 174 in the ECO stage, 888 in the final layout (route-4: 891 hold and ECO delay cells) | runs/release-1.0.rst |
| SLVT share | at most 35% of cells | release-1.0: 2.4% (2,100 of 88,983) | layout targets |
| utilization | 52% | release-1.0: 51.7% | layout targets |
| aspect | 1.6:1 | 1.555:1 core, 1.548:1 die (deviation, see the specification) | floorplan |
| placed cells | about 50,000 (requirements' estimate); about 94,000 (corrected plan, the specification's Floorplan, Size) | release-1.0: 88,983 without fill and taps (route-4: 88,985), from 83,457 synthesized; route-2: 110,957 | release-1.0, route-2 |
| global route overflow | none | 0 | route-2, route-3, route-4, release-1.0 |
| detailed route | no violation, in reasonable time | release-1.0: 0 violations, 3,105 s and 19.0 GB, and 0 again in the ECO stage (3,359 s, 22.7 GB); route-4: 2,945 s; route-2: 7,935 s, 41.0 GB | release-1.0 |
| DRC | no violation of a judged rule | 0 in the 378 windows sampled (258 rules) | release-1.0 sign-off |
| LVS | pins on their nets | pass (pins traced, 0 opens and shorts; the kit has no LVS deck) | release-1.0 sign-off |
| static IR drop | at most 3% per rail | release-1.0: VDD 1.31%, VSS 1.72%, worst beside an inverter of the north-west clock chain (route-4 the same; route-3: 1.65%, 2.23%; route-2: 1.01%, 0.87%) | release-1.0 sign-off |
| power | reported | release-1.0: 96.0 mW at TT over the workload (sign-off); in route-2 (89.5 mW) 67.7 mW of it was the memory Liberty's clock-pin power at every edge, with the memories at 3 mW per access cycle scaled by their 0.74% access rate (an estimate) | release-1.0 sign-off, route-2 |
| scan flush | every chain | release-1.0 final netlist: 8 chains, 11,997 flops, pass | `make scan-flush` |
| four-state after reset | no unknown control output, scan_out included | pass on the RTL and on release-1.0's final netlist, scan_out judged | `make four-state`, `make four-state-netlist` |
| lane skew report | each lane within +-60 ps at SS and FF, lane to lane at most 40 ps | release-1.0: PASS, -35.8 ps SS, -11.0 ps FF, 2.6 and 1.2 ps lane to lane (handoff/lane_skew.txt); fails on a lane moved out of its window and on missing parasitics (`make lane-fault`, release-1.0: +83.8 ps SS, exit 1; exit 2) | `make lane-report`, `make lane-fault` |
| hand-off models against the lane report | within a few ps (the check's tolerance: 3 ps) | release-1.0: FAIL, up to 3.52 ps at SS, 0.52 ps at FF (route-4 the same; route-3: 2.24 ps) | `make views` (scripts/check_lane_model.py) |
| floorplan and scan rules | pass | release-1.0: pass (placed database) | `make check_floorplan` |
| sign-off | SIGNOFF PASS, release bars | release-1.0: the run that `make signoff` made ended SIGNOFF FAIL on one check, rebuilt (the committed views were route-4's); with release-1.0's views committed (a6f51e4), `signoff run --release` on the same layout: **SIGNOFF PASS**, 30 groups passed, the record check within 2% of all 20 figures | release-1.0 sign-off, runs/release-1.0.signoff.txt |

## Open items

- **Hand-off model check.** On release-1.0 (as on route-4) the Liberty models' lane skew
  differs from the lane report by up to 3.52 ps at SS (0.52 ps at FF), over the 3 ps
  tolerance of scripts/check_lane_model.py (route-3: 2.24 ps), so `make views` and with
  it `make signoff` fail. The models are written without the port's driving cell, as
  the top needs them, and the report times the constraints with it; on route-4, timed
  from a copy of the SDC without the driving cell, the lanes agreed with the models
  within 1.82 ps (a probe, not a make target). The check against the report stays, and
  the miss is open.
- **Lane window.** After the lane trim the lanes keep +1.3 ps of output setup at FF and
  +2.0 ps of output hold at SS in release-1.0's sign-off (route-4: +1.5 and +1.8): the
  derates and uncertainties leave about 11 ps of window over the corners, and a
  threshold flavour step moves fwd_clk three times as far at SS as at FF. Small as they
  are, both pass.
- **Port skew.** core_clk's port registers spread by 46.9 ps at SS in release-1.0
  (route-4: 45.8), against 50 ps: the moved ready synchronizer's first stage
  (u_reset_ready.u_stage1) is the earliest. Its branch has not been examined.
- **Repeatability.** The flow repeated route-4 up to global routing (identical netlist
  and placement, identical reports after the tree and global routing), but detailed
  routing on 4 threads did not: from the
  same global routes release-1.0 got different routes, and every later figure moved by
  tenths of a ps to a few ps (runs/release-1.0.rst). The views built by one run
  therefore differ from another run's beyond the rebuilt check's tolerance, and a release
  has to commit the views that its own run built before the check can pass.
- **ECO stage.** Routing only the changed nets on a routed database made the router route
  every net again over the kept wires (over two million violations halfway through its
  first pass, in two tries). The stage therefore routes every net again from the global
  routes after its repair, which costs a full detailed route (56 minutes in release-1.0).
  The -8.1 ps that its report showed on route-3's memory inputs was judged against the
  repair's extra 30 ps of memory margin, which the report still held; sign-off's hold
  there passed, and the stage now reports without that margin.
- **IR drop share.** In release-1.0's sign-off VDD drops 1.31% (9.2 mV) and VSS 1.72%
  (12.0 mV) from the M9 pins, worst beside core_clk_chain_1, an inverter of the
  north-west clock chain at (102.8, 339.4) um, as in route-4; route-3 had 1.65% and
  2.23% at the same place, route-2 1.01% and 0.87%. The limit of 3% is met; the 1% that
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
| `make backend` | scan, clock trees, routing, ECO, lane trim, fill, final netlist, DEF and GDS (release-1.0: detailed routing 52 minutes and 19 GB, the ECO stage 56 minutes and 23 GB) |
| `make signoff` | every stage, the views, then `signoff run signoff/fujara_sfn.toml -j 8` (whole, both modes, SS, TT and FF; `SIGNOFF_FLAGS=--release` adds the release bars) and the own checks below; fails if any part fails (release-1.0: 4 h 24 min from an empty build folder) |
| `make scan-flush` | traces and flushes all eight scan chains of the final netlist in Icarus |
| `make four-state-netlist` | four-state reset simulation of the final netlist |
| `make layout-targets` | core_clk skew and insertion, fwd_clk arrival, lane skew, utilization and SLVT share, one corner a session |
| `make macro-activity` | memory access rate over the workload run, behind the memories' power estimate |
| `make lane-report RUN=name` | each lane's skew to fwd_clk at the pins from extracted parasitics, SS and FF, copied to handoff/lane_skew.txt |
| `make lane-fault` | the lane report on a copy of the final database with lane_data[0] slowed, and with the parasitics missing; passes only if the report fails on both (about 2 minutes) |
| `make pin-order RUN=name` | the pin order view, handoff/pin_order.txt, with the bus, IFFT and lane order checks |
| `make views RUN=name` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) in the build folder; `make views-publish` copies the text views to handoff/ |
| `make latency RUN=name` | emission latency sweep on the RTL and the final netlist, every mode, 8 netlist simulations side by side (route-4: 25 minutes; release-1.0 with 4: 48 minutes), runs/latency.rst |
