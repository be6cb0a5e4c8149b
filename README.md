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

*Final layout of run route-4 (die 536.5 x 346.7 um): 24 macros in two rows, the logic
in the central strip, fill hidden. The picture is written by the finish stage and
scaled down with ImageMagick. The clock tree of route-4 is drawn in runs/images/tree.png.*

**Status: signed off on run route-4; not released.** RTL freeze is declared at commit
0ab7dd6, and the outline is frozen with it (core 532.224 x 342.360 um, die 536.544 x
346.680 um, derived in the specification's floorplan section). The whole sign-off run
on route-4's final layout ended **SIGNOFF PASS** (29 groups passed), and the own layout
targets pass at SS, TT and FF. Release 1.0 is not made yet: it needs `make signoff` from
a clean checkout, whose figures then replace route-4's, and `make views` still fails its
model check (below). Every open item is listed below and in signoff/pending.

## Targets and results

Each figure names its run. route-4 is the final layout of commit bb4cfae's flow (its
stages up to the ECO stage are those of 86d1d33), measured with the own checks
(runs/route-4.rst); route-4 sign-off is the whole sign-off run
(`signoff run signoff/fujara_sfn.toml --record`) on that layout with commit df36871's
files, whose figures are in runs/signoff.csv and its verdict lines in
runs/route-4.signoff.txt. route-3 and route-2 are earlier layouts (runs/route-3.rst,
runs/route-2.rst).

| target | limit | measured | source |
|---|---|---|---|
| throughput, all channels | at least 36.5 MS/s | 36.571 MS/s | bench workload |
| throughput, slowest channel | at least 9.13 MS/s | 9.143 MS/s | bench workload |
| emission latency | at most 19 cycles, equal at every offset and mode | 19 in every run, and in all 336 cases (every channel, FFT size, guard fraction and the three offsets) of the RTL sweep and of the route-4 netlist sweep | bench; runs/latency.rst |
| bench runs | all pass, on RTL and on both netlists | 12 of 12 on the RTL; gatesim 24 of 24 (synthesized and final netlists) | route-4 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | route-4 sign-off |
| coverage | 90% of lines and branches | 99.6% lines, 97.4% branches | route-4 sign-off |
| equivalence and RTL match | proved | pass | route-4 sign-off |
| setup, every mode and corner | no negative slack | route-4: met, +8.1 ps on core paths at SS, lane outputs +16.7 ps SS, +6.7 TT, +1.5 FF | route-4 sign-off |
| hold and removal | no negative slack | route-4: met, hold +2.2 ps at FF, lane output hold +1.8 ps at SS, removal +19.8 ps at FF (route-2: -18.9, -12.5 and -8.0 ps) | route-4 sign-off |
| core_clk skew, flops and macro clock pins | at most 80 ps | route-4: 70.2 ps SS, 46.9 TT, 46.3 FF; route-3: 80.1, 74.7, 86.2; route-2: 148.0, 98.7, 76.8 | layout targets |
| core_clk insertion | at most 350 ps | route-4: 326.7 ps SS, 260.0 TT, 236.9 FF; route-3: 367.9, 317.3, 296.7; route-2: 466.1, 357.9, 303.2 | layout targets |
| fwd_clk arrival at its pin | at most 420 ps | route-4: 377.2 ps SS, 296.9 TT, 257.8 FF; route-2: 478.5 SS | layout targets |
| lane skew to fwd_clk at the pins | within +-60 ps at SS and FF | route-4: -36.0 ps SS, -11.2 ps FF; route-2: -46.8, -24.3 | layout targets, lane report |
| lane to lane | at most 40 ps | route-4: 2.6 ps SS, 1.2 ps FF | layout targets |
| hold buffers | a small fraction of route-2's 22,731 | route-4: the hold repairs report 619 inserted after the tree, 95 at global route and 175 in the ECO stage; the final layout holds 891 hold and ECO delay cells | runs/route-4.rst |
| SLVT share | at most 35% of cells | route-4: 2.4% (2,100 of 88,985) | layout targets |
| utilization | 52% | route-4: 51.7% | layout targets |
| aspect | 1.6:1 | 1.555:1 core, 1.548:1 die (deviation, see the specification) | floorplan |
| placed cells | about 50,000 (requirements' estimate); about 94,000 (corrected plan, the specification's Floorplan, Size) | route-4: 88,985 without fill and taps, from 83,457 synthesized; route-2: 110,957 | route-4, route-2 |
| global route overflow | none | 0 | route-2, route-3, route-4 |
| detailed route | no violation, in reasonable time | route-4: 0 violations, 2,945 s and 19.0 GB, and 0 again in the ECO stage (3,059 s, 22.9 GB); route-2: 7,935 s, 41.0 GB | route-4 |
| DRC | no violation of a judged rule | 0 in the 378 windows sampled | route-4 sign-off |
| LVS | pins on their nets | pass (pins traced; the kit has no LVS deck) | route-4 sign-off |
| static IR drop | at most 3% per rail | route-4: VDD 1.31%, VSS 1.72%, worst beside an inverter of the north-west clock chain (route-3: 1.65%, 2.23%; route-2: 1.01%, 0.87%) | route-4 sign-off |
| power | reported | route-4: 96.0 mW at TT over the workload (sign-off); in route-2 (89.5 mW) 67.7 mW of it was the memory Liberty's clock-pin power at every edge, with the memories at 3 mW per access cycle scaled by their 0.74% access rate (an estimate) | route-4 sign-off, route-2 |
| scan flush | every chain | route-4 final netlist: 8 chains, 11,997 flops, pass | `make scan-flush` |
| four-state after reset | no unknown control output, scan_out included | pass on the RTL and on route-4's final netlist, scan_out judged | `make four-state`, `make four-state-netlist` |
| lane skew report | each lane within +-60 ps at SS and FF, lane to lane at most 40 ps | route-4: PASS, -36.0 ps SS, -11.2 ps FF, 2.6 and 1.2 ps lane to lane (handoff/lane_skew.txt) | `make lane-report` |
| hand-off models against the lane report | within a few ps (the check's tolerance: 3 ps) | route-4: FAIL, up to 3.52 ps at SS, 0.52 ps at FF (route-3: 2.24 ps) | `make views` (scripts/check_lane_model.py) |
| floorplan and scan rules | pass | route-4: pass (placed database) | `make check_floorplan` |
| sign-off | SIGNOFF PASS | route-4: SIGNOFF PASS, 29 groups passed (route-3: SIGNOFF FAIL only on route-2's stale pending rows) | route-4 sign-off |

## Open items

- **Hand-off model check.** On route-4 the Liberty models' lane skew differs from the lane
  report by up to 3.52 ps at SS, over the 3 ps tolerance of scripts/check_lane_model.py
  (route-3: 2.24 ps), so `make views` and with it `make signoff` fail there. The models
  are written without the port's driving cell, as the top needs them, and the report
  times the constraints with it; timed from a copy of the SDC without the driving cell,
  the lanes agree with the models within 1.82 ps (a probe, not a make target). The
  check against the report stays, and the miss is open.
- **Lane window.** After the lane trim the lanes keep +1.5 ps of output setup at FF and
  +1.8 ps of output hold at SS in route-4's sign-off run: the derates and uncertainties
  leave about 11 ps of window over the corners, and a threshold flavour step moves
  fwd_clk three times as far at SS as at FF. Small as they are, both pass.
- **Release 1.0** is not made: it needs `make signoff` once from a clean checkout (about
  four hours on this machine, routing and the ECO stage's full reroute taking most of
  it), `signoff run --release` and a release note. A `--release` probe on route-4's
  layout (commit 389193a, not recorded) ended SIGNOFF PASS with 30 groups passed
  (runs/route-4.rst).
- **ECO stage.** Routing only the changed nets on a routed database made the router route
  every net again over the kept wires (over two million violations halfway through its
  first pass, in two tries). The stage therefore routes every net again from the global
  routes after its repair, which costs a full detailed route (51 minutes on route-4).
  The -8.1 ps that its report showed on route-3's memory inputs was judged against the
  repair's extra 30 ps of memory margin, which the report still held; sign-off's hold
  there passed, and the stage now reports without that margin.
- **IR drop share.** In route-4's sign-off run VDD drops 1.31% (9.2 mV) and VSS 1.72%
  (12.0 mV) from the M9 pins, worst beside core_clk_chain_1, an inverter of the
  north-west clock chain at (102.8, 339.4) um; route-3 had 1.65% and 2.23% at the same
  place, route-2 1.01% and 0.87%. The limit of 3% is met; the 1% that the specification
  designs the block for is not.
- **DRC sampling.** The sign-off command runs the deck on a fifth of the die's windows
  (378 of 1,890) in each run; other windows are drawn with `--seed`.
- **Hand-off views** in handoff/ are route-4's; they are written again from the release
  layout by `make views` and `make views-publish`.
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
| `make backend` | scan, clock trees, routing, ECO, lane trim, fill, final netlist, DEF and GDS (route-4: detailed routing 49 minutes and 19 GB, the ECO stage 51 minutes and 23 GB) |
| `make signoff` | every stage, then `signoff run signoff/fujara_sfn.toml` (whole, both modes, SS, TT and FF) and the own checks below; fails if any part fails |
| `make scan-flush` | traces and flushes all eight scan chains of the final netlist in Icarus |
| `make four-state-netlist` | four-state reset simulation of the final netlist |
| `make layout-targets` | core_clk skew and insertion, fwd_clk arrival, lane skew, utilization and SLVT share, one corner a session |
| `make macro-activity` | memory access rate over the workload run, behind the memories' power estimate |
| `make lane-report RUN=name` | each lane's skew to fwd_clk at the pins from extracted parasitics, SS and FF, copied to handoff/lane_skew.txt |
| `make pin-order RUN=name` | the pin order view, handoff/pin_order.txt, with the bus, IFFT and lane order checks |
| `make views RUN=name` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) in the build folder; `make views-publish` copies the text views to handoff/ |
| `make latency RUN=name` | emission latency sweep on the RTL and the final netlist, every mode, 8 netlist simulations side by side (route-4: 25 minutes), runs/latency.rst |
