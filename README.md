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

*Final layout of run route-2 (die 536.5 x 346.7 um): 24 macros in two rows, the logic
in the central strip, fill hidden. The picture is written by the finish stage and
scaled down with ImageMagick.*

**Status: not signed off.** RTL freeze is declared at commit 0ab7dd6, and the outline is
frozen with it (core 532.224 x 342.360 um, die 536.544 x 346.680 um, derived in the
specification's floorplan section). Every stage runs from RTL to GDS, and the first
whole sign-off run (route-2) ends SIGNOFF FAIL: 24 checks pass, and crossings, slack, clocks
and electrical fail. The misses are listed below
and in signoff/pending; the clock tree's skew and insertion at SS are the largest.

## Targets and results

Figures name the run that made them: route-2 is the whole sign-off run
(`signoff run signoff/fujara_sfn.toml --record`) and the own checks on the layout that
commit 35a3ef4's flow builds (see runs/route-2.rst); the bench, coverage and mutant
figures come from the same run.

| target | limit | measured | source |
|---|---|---|---|
| throughput, all channels | at least 36.5 MS/s | 36.571 MS/s | bench workload |
| throughput, slowest channel | at least 9.13 MS/s | 9.143 MS/s | bench workload |
| emission latency | at most 19 cycles, equal at every offset and mode | 19 and 19 in every run | bench, all runs |
| bench runs | all pass, on RTL and on both netlists | 12 of 12 on the RTL; gatesim 24 of 24 | route-2 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | route-2 |
| coverage | 90% of lines and branches | 99.6% lines, 97.4% branches | route-2 |
| equivalence and RTL match | proved | pass | route-2 |
| setup, every mode and corner | no negative slack | met in func and shift at SS, TT and FF (worst +10.6 ps) | route-2 |
| hold and removal | no negative slack | miss: -18.9 ps at FF on 20 endpoints (memory inputs), -12.5 ps lane output hold at SS, -8.0 ps reset removal at FF | route-2 |
| slew | Liberty's 320 ps | miss: one pin at 323.4 ps (SS) | route-2 |
| clock pins, port registers | slew 60 ps at TT; port registers within 50 ps of the mean | slew 37.6 ps; the three lane flops 73.9 ps (SS) and 52.9 ps (TT) ahead of the mean (miss) | route-2 |
| core_clk skew, flops and macro clock pins | at most 80 ps | 148.0 ps SS, 98.7 TT, 76.8 FF (miss) | route-2, layout targets |
| core_clk insertion | at most 350 ps | 466.1 ps SS, 357.9 TT, 303.2 FF (miss) | route-2, layout targets |
| fwd_clk arrival at its pin | at most 420 ps | 478.5 ps SS (miss), 367.7 TT, 309.1 FF | route-2, layout targets |
| lane skew to fwd_clk at the pins | within +-60 ps at SS and FF | -46.8 ps SS, -24.3 ps FF | route-2, layout targets |
| lane to lane | at most 40 ps | 2.9 ps SS, 1.3 ps FF | route-2, layout targets |
| SLVT share | at most 35% of cells | 1.7% (1,880 of 110,957) | route-2, layout targets |
| utilization | 52% | 52.6% with every tree, repair and hold buffer (sign-off utilisation_pct 52.615) | route-2 |
| aspect | 1.6:1 | 1.555:1 core, 1.548:1 die (deviation, see the specification) | floorplan |
| placed cells | about 50,000 (requirements' estimate); about 94,000 (corrected plan in the specification's floorplan section) | 110,957 without fill and taps, 14,014 um2, from 83,457 synthesized (over the plan by its hold buffers, see open items) | route-2 |
| global route overflow | none | 0 | route-2 |
| DRC | no violation of a judged rule | 0 in the 378 windows sampled; 106,415 markers in 16 rules that stock blocks break too | route-2 |
| LVS | pins on their nets | pass (pins traced; the kit has no LVS deck) | route-2 |
| static IR drop | at most 3% per rail | VDD 1.01%, VSS 0.87% | route-2 |
| power | reported | 89.5 mW at TT over the workload (sign-off); of it 67.7 mW is the memory Liberty's clock-pin power at every edge. With the memories at 3 mW per access cycle scaled by their 0.74% access rate instead, the estimate is 21.9 mW | route-2 |
| scan flush | every chain | 8 chains, 11,997 flops, pass | route-2, `make scan-flush` |
| four-state after reset | no unknown control output | pass on RTL and final netlist | route-2 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (24 passed; failed: crossings, slack, clocks, electrical); crossings passes since with the gating register named (`--only lock,crossings`), and every other failure has a pending row | route-2 |

## Open items

- **Clock tree.** core_clk skew (148 ps at SS, 99 ps at TT) and insertion (466 ps at SS,
  358 ps at TT) miss their limits, and fwd_clk reaches its pin at 479 ps at SS. The tree
  builder balances the 83 clock gates' branches with chains of up to eleven buffers, and
  the plain register tree already reaches 384 to 450 ps. The plan's designed trunk, the
  gated branches built under their gates and scan chains ordered by clock leaf are the
  next fixes (runs/route-2.rst).
- **Hold and removal.** 20 hold endpoints at FF (memory inputs and a few pclk and mi_clk
  flops, worst -18.9 ps), the lane outputs' hold at SS (-12.5 ps) and the core reset
  synchronizer's removal at FF (-8.0 ps) miss. An ECO stage with hold repair at FF on
  the routed database is the next step; none exists yet.
- **Hold buffers and router.** The tree's spread costs 22,700 hold buffers on the scan
  shift paths (20% of the cells), and detailed routing takes 2.2 hours and 41 GB, so
  the router must run alone on a 47 GB machine.
- **Cell count.** 110,957 cells without fill and taps in the final layout (83,486 at
  synthesis) against the requirements' estimate of about 50,000 and the corrected plan of
  about 94,000, which assumes a clock tree within its skew limit. The largest excesses at
  synthesis are the Farrow (20,800 against 16,000), the rate loop (14,500 against
  4,500), the emission unit (13,000 against 3,000), the time base (10,200 against
  3,500) and the register block (8,700 against 3,500). NUM_CHANNELS stays 4: three
  channels would give at most 27.4 MS/s and miss the locked throughput goal of
  36.5 MS/s.
- **scan_out in functional mode.** Chain 0 ends on a queue flop without a reset, so
  scan_out[0] is unknown after reset while scan_en is 0. The four-state check of the
  netlist reports scan_out without judging it; gating scan_out with scan_en in the
  stitch would make it quiet.
- **IR drop share.** VDD drops 1.01% (7.0 mV) from the M9 pins, just over the 1% that
  the specification gives the block of the 3% limit; the limit itself is met.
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
| tb/ | self-checking top-level testbench (twelve runs, `+test=NAME`) |
| model/ | Python reference model, its unit tests, and the Murphi models (`model/murphi`) |
| tests/cases/ | test inputs written by the project (the reference scenario's expected words) |
| tests/four_state/, tests/scan/, tests/power/ | benches of the four-state reset simulation and the scan flush, and the counter and cell models of the memory activity run |
| constraints/ | SDC by mode: `fujara_sfn_func.sdc`, `fujara_sfn_shift.sdc` |
| flow/ | synthesis, floorplan, power grid, placement, scan, clock tree, routing and finish stages (OpenROAD Tcl, Python on OpenDB, yosys) |
| scripts/ | the project's own checks: floorplan and scan targets, four-state reset simulation, scan flush, layout targets (clock skew and insertion, fwd_clk, lanes, utilization, SLVT share), memory access rate |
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
| `make backend` | scan, clock tree, routing, fill, final netlist, DEF and GDS (about 2.7 hours and 42 GB for detailed routing, run alone) |
| `make signoff` | every stage, then `signoff run signoff/fujara_sfn.toml` (whole, both modes, SS, TT and FF) and the own checks below; fails if any part fails |
| `make scan-flush` | traces and flushes all eight scan chains of the final netlist in Icarus |
| `make four-state-netlist` | four-state reset simulation of the final netlist |
| `make layout-targets` | core_clk skew and insertion, fwd_clk arrival, lane skew, utilization and SLVT share, one corner a session |
| `make macro-activity` | memory access rate over the workload run, behind the memories' power estimate |
