===========================
Fujara-SFN release 1.0 note
===========================

Release 1.0 of the ``fujara_sfn`` block is run **release-1.0**: ``make signoff
RUN=release-1.0 SIGNOFF_FLAGS=--release``, made once from a fresh clone of commit
a4c0d85 with no build folder, from 12:53:54 UTC on 2026-12-26 to 17:17:45 UTC (4 h 24 min). Every
figure below is that run's unless it names another. Its stages and their figures are in
runs/release-1.0.rst.

What 1.0 holds
==============

* The RTL of commit 0ab7dd6 (RTL freeze), unchanged since, and the flow, constraints and
  own checks of commit a4c0d85.
* The final layout that release-1.0 built: die 536.544 x 346.680 um, 24
  fakeram7_2048x39 macros, 88,983 cells without fill and taps, utilization 51.7%,
  SLVT share 2.4%, eight scan chains of 11,997 flops in all, VDD and VSS on M9.
* The hand-off views that its ``make views`` step wrote from that layout. The LEF
  abstract, the Liberty models at SS, TT and FF and the SDC of each mode are committed
  in handoff/ (commit a6f51e4); the final netlist (10.0 MB), the SPEF (178.5 MB) and the
  GDS (285.6 MB) are built by ``make views`` and not committed. The lane report
  (handoff/lane_skew.txt) and the pin order (handoff/pin_order.txt) name the run and
  commit a4c0d85.
* The emission latency table on the RTL and on release-1.0's final netlist
  (runs/latency.rst), and the integration notes (doc/integration.rst) with this run's
  figures.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - Whole sign-off run with the release bars inside ``make signoff`` (commit a4c0d85,
       ``signoff run signoff/fujara_sfn.toml -j 8 --release``)
     - SIGNOFF FAIL (15:33 to 17:10 UTC): 29 groups passed, one failed, rebuilt, since
       the views committed at a4c0d85 were route-4's (the LEF equal, the models and the
       SDCs not); frozen, antenna, levels and faults not applicable
   * - ``signoff run signoff/fujara_sfn.toml --release -j 6`` on the same layout, from a
       fresh clone of commit a6f51e4 (a4c0d85 with release-1.0's views committed),
       15:36 to 17:05 UTC
     - **SIGNOFF PASS**: 30 groups passed; frozen, antenna, levels and faults not
       applicable; rebuilt 6 of 6 (the committed views equal the ones release-1.0
       built); record within 2% of all 20 figures of runs/signoff.csv
   * - ``make signoff`` as a whole
     - status 2 (its recipe exited 1): ``make views`` failed at the models' check against
       the lane report (3.52 ps against 3 ps), and the first sign-off run failed on
       rebuilt; every stage and every other own check passed

The first sign-off run failed only because the views committed at a4c0d85 were route-4's.
Detailed routing does not repeat exactly from run to run here (release-1.0 repeated
route-4's netlist and placement to the byte and every report up to global routing, then
differed by tenths of a ps), so the views of one run differ from another's beyond the
rebuilt check's tolerance. A release therefore commits its own run's views and runs the
sign-off again on the same layout, as done here. Both runs judged the same layout files;
apart from rebuilt, their reports agree in every check's verdict and items and in every
figure, save the simulation time and the report paths (runs/release-1.0.signoff.txt).

Checks that were run
====================

Sign-off command (``signoff`` 1.6d), both modes, SS, TT and FF with extracted
parasitics, one corner a session:

* function: lock, design, bench (12 of 12 runs on the RTL), coverage (99.6% of lines,
  97.4% of branches), mutants (96.7% of 30, 95% of 20 in control), gatesim (24 of 24 on
  the synthesized and final netlists), equivalence of the final and synthesized netlists
  (every output, register and macro input), RTL match, structure, crossings;
* timing: setup met at every mode and corner, +9.9 ps on core paths at SS and +1.3 ps
  on the lane outputs at FF; hold +1.8 ps at FF and +2.0 ps of lane output hold at SS;
  removal +19.8 ps at FF; core_clk port skew 46.9 ps at SS (limit 50); clock slew
  33.6 ps at TT; signal slew 286.7 ps (limit 320); constraints, exceptions, corners,
  parasitics;
* layout: placement, macros, grid, routing (0 violations, 0 opens, 0 shorts), DRC (0
  judged markers in 378 of 1,890 windows, 258 rules), LVS (pins traced, no opens or
  shorts), static IR drop 1.31% on VDD and 1.72% on VSS (limit 3%), power 96.0 mW at TT
  over the workload;
* project: rebuilt, goals, record.

Own checks, run by ``make signoff`` on the same layout:

* ``make views``: every view written (648 s, at most 3.7 GB a session); the models'
  check against the lane report failed, 3.52 ps at SS and 0.52 ps at FF against its
  3 ps tolerance.
* ``make lane-report``: PASS, lanes -35.8 ps at SS and -11.0 ps at FF of the centre,
  2.6 and 1.2 ps lane to lane.
* ``make scan-flush``: 8 chains, 11,997 flops traced and flushed on the final netlist:
  PASS.
* ``make four-state-netlist``: no unknown control output after reset on the final
  netlist, scan_out judged: PASS.
* ``make layout-targets`` at SS, TT and FF: PASS; core_clk skew 68.2, 45.8 and 48.4 ps
  (limit 80), insertion 325.3, 259.0 and 237.6 ps (limit 350), fwd_clk at its pin
  377.7, 297.4 and 258.4 ps (limit 420), utilization 51.7%, SLVT 2.4%.
* ``make check_floorplan``: PASS on the placed database.
* ``make macro-activity``: mean memory access rate 0.74% over the workload run: PASS.
* ``make pin-order``: every pin on its edge, the bus, IFFT and lane order: PASS
  (handoff/pin_order.txt).

Run after ``make signoff``, on its build folder:

* ``tests/lane_fault/run.sh`` (``make lane-fault``): the lane report on a copy of the
  final database with lane_data[0]'s driver swapped for a hold buffer fails (+83.8 ps at
  SS, +39.6 ps at FF, lane to lane 117.9 ps; exit 1), and with the parasitics missing it
  cannot run (exit 2): PASS.
* ``scripts/latency_table.py`` on release-1.0's final netlist, every channel, FFT size,
  guard fraction and the offsets 0x80000000, 0 and 0x7FFFFFFF (336 cases, 672 matches),
  and on the RTL (the same 336 cases): 19 cycles in every match (runs/latency.rst).

Checks that were not run, or not in full
========================================

* DRC ran on 378 of the die's 1,890 windows, as the sign-off command draws them; other
  windows are drawn with ``--seed`` and were not run for this release.
* The kit has no LVS deck: the sign-off command traces pins and nets on the layout.
* IR drop is static, with ideal supplies on the M9 pins; no dynamic drop was run.
* The memories are the kit's abstract fakeram7_2048x39: no layout in the GDS, and their
  power rests on the Liberty's clock-pin figure (an estimate).
* ``make model`` (the Murphi models) is outside ``make signoff`` and was not run for
  this release.
* Flat timing with a top was not run: there is no top here.

Open items
==========

* **Hand-off model check**: the models' lane-to-fwd_clk skew differs from the lane
  report by up to 3.52 ps at SS (0.52 ps at FF), over the check's own 3 ps tolerance, so
  ``make views`` and with it ``make signoff`` fail. The models carry no driving cell on
  core_clk, as the top needs them; the report times the constraints with it. Listed in
  signoff/pending.
* **Lane window**: +1.3 ps of lane output setup at FF and +2.0 ps of output hold at SS
  are all that the lanes keep.
* **Port skew**: 46.9 ps at SS against 50 ps, set by the ready synchronizer's first
  stage; its branch has not been examined.
* **IR drop share**: 1.31% and 1.72% meet the 3% limit but not the specification's 1%
  design share for the block, which leaves the top less than 2%.
* **Repeatability**: detailed routing does not repeat exactly, so a rebuilt layout
  differs from release-1.0's by tenths of a ps to a few ps, and its views from the
  committed ones.
* **Model and RTL differences in untested corner cases**, the rate run's length, the
  absent loop-gain registers and two surviving mutants, as listed in the README.
