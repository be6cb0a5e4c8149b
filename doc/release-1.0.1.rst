=============================
Fujara-SFN release 1.0.1 note
=============================

Release 1.0.1 rebuilds release 1.0's block with the same frozen RTL (commit 0ab7dd6), the
same outline and the same function, from a flow that gives the same layout from every
clean checkout. Its first build is run **release-1.0.1**: ``make signoff
RUN=release-1.0.1 SIGNOFF_FLAGS='--release --record'``, made once from a fresh clone of
commit e449c6e with an empty build folder, from 00:53:30 to 02:53:10 UTC on 2026-12-27. Every figure below is
that build's unless it names another. Its stages, checksums and the repeat tests are in
runs/release-1.0.1.rst.

What changed from 1.0
=====================

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Change
     - Why
     - Shown by
   * - The scan stage removes unloaded ties in name order, and the Makefile fixes
       Python's string hashing (PYTHONHASHSEED = 0)
     - The ties were destroyed in the hash order of a Python set, which differs from
       process to process. Their ids went to the next repair buffers in that order, so
       every later stage, detailed routing included, worked in another database order.
     - the old scan stage twice with seeds 1 and 2: 3_scan.odb 580 bytes apart; the new
       flow twice with seeds 1 and 2: identical databases from synthesis through global
       routing
   * - The ECO stage routes only the nets that its repair changed
     - ``extract_parasitics`` rewrites every net's wire in place and drops the router's
       patches, so the kept wires were no longer the router's, and the stage had
       routed every net again (56 minutes)
     - release-1.0's routed database: no change routes nothing, 0 violations; the
       repair routes 350 nets, keeps 89,989, 0 violations, 2,429 s on 4 threads
   * - Detailed routing runs on 8 threads (ROUTE_THREADS), the other stages on 4
     - time
     - detailed route 1,757 s (release-1.0: 3,105 s on 4 threads), the same database on 4
       and 8 threads
   * - The clock tree pads each branch and gate-level cell to the nearest pad
     - Whole pads left branches up to 20 ps early; one of them clocks the ready reset's
       synchronizer, whose first stage set core_clk's port skew at 46.9 ps against 50
     - port skew 37.9 ps at SS (release-1.0: 46.9 ps); core_clk skew 79.5 ps at SS
       (68.2 ps), since the latest flops are now 11.5 ps later
   * - The lane report also times the models' condition (no driving cell on core_clk),
       and the hand-off models' check compares with that; ``make model-fault``
     - The models are written without the driver and the report times with it, so the
       check compared unlike figures and missed its 3 ps by 0.52 ps
     - the check passes, 1.83 ps at SS and 0.62 ps at FF; ``make model-fault`` passes
   * - ``make signoff`` ends with ``make build-record``: stage times, peak memory and
       checksums
     - the run record compares two builds by checksum
     - reports/build_record.txt of the build

The specification's lane window section now gives what bounds the lanes' window, read
from release 1.0's sign-off paths. No change to the lane cluster was made.

What 1.0.1 holds
================

* The RTL of commit 0ab7dd6 (RTL freeze), unchanged, and the flow, constraints and own
  checks of commit e449c6e. The commits after it change the build record, documents
  and records only.
* The final layout that release-1.0.1 built: die 536.544 x 346.680 um, 24
  fakeram7_2048x39 macros, 89,274 cells without fill, taps and macros, utilization
  51.8%, SLVT share 2.7%, eight scan chains of 11,997 flops in all, VDD and VSS on M9.
* Its hand-off views: the LEF abstract, the Liberty models at SS, TT and FF and the SDC of
  each mode in handoff/ (commit 9b446d1, the LEF equal to release 1.0's); the netlist,
  the SPEF and the GDS (285.7 MB) built by ``make views``. The lane report and the pin
  order name the run and commit e449c6e.
* runs/signoff.csv, written by the ``--record`` run on this layout.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - ``make signoff`` as a whole (commit e449c6e)
     - status 2: every stage, the views with the models' check, and the own checks
       passed; the sign-off command refused ``--release`` with ``--record`` (SIGNOFF
       ERROR), so no whole sign-off ran inside it, and the build record failed on the
       placement picture's time file (fixed in 68d5e2c)
   * - ``signoff run signoff/fujara_sfn.toml --release -j 6`` on the same layout, fresh
       clone of commit 9b446d1 (e449c6e with release-1.0.1's views), 02:49 to 04:29 UTC
     - SIGNOFF FAIL: 29 groups passed, rebuilt 6 of 6; record failed on power alone,
       100.06 mW against route-4's recorded 96.01 mW
   * - ``signoff run signoff/fujara_sfn.toml --record -j 6``, the same clone and layout,
       side by side
     - SIGNOFF PASS: 29 groups passed, record written to runs/signoff.csv

The release build has not yet had a whole sign-off run that passes with the release
bars: the one that did pass wrote the record, and the one with the bars compared route-4's
record. The second build, from this commit, is to give that verdict.

Checks that were run
====================

Sign-off command (``signoff`` 1.6d), both modes, SS, TT and FF with extracted
parasitics, one corner a session, in the run with the release bars:

* function: lock, design, bench, coverage, mutants (the same two survivors), gatesim
  (24 of 24), equivalence, RTL match, structure, crossings;
* timing: setup met at every mode and corner, +28.1 ps on core paths at SS and +1.4 ps on
  the lane outputs at FF; hold +3.2 ps at FF and +2.6 ps of lane output hold at SS;
  removal +14.5 ps at FF; core_clk port skew 37.9 ps at SS (limit 50); clock slew
  36.4 ps at TT; signal slew 293.5 ps (limit 320); constraints, exceptions, corners,
  parasitics;
* layout: placement, macros, grid, routing (0 violations), DRC (0 judged markers in 378
  of 1,890 windows, 258 rules), LVS (pins traced), static IR drop 1.35% on VDD and 1.88%
  on VSS (limit 3%), power 100.06 mW at TT over the workload;
* project: rebuilt (6 of 6), goals; record failed on power (above).

Own checks on the same layout: ``make views`` with the models' check (1.83 ps at SS,
0.62 ps at FF), ``make lane-report`` (-35.3 ps at SS, -10.8 ps at FF, 2.2 and 0.9 ps
lane to lane), ``make scan-flush`` (8 chains, 11,997 flops), ``make
four-state-netlist``, ``make layout-targets`` (below), ``make check_floorplan``, ``make
macro-activity``, ``make pin-order``: all PASS. After the make: ``make lane-fault`` and
``make model-fault`` PASS, and ``make latency`` on the final netlist and the RTL: 19
cycles in all 672 matches of each (runs/latency.rst).

.. list-table::
   :header-rows: 1

   * - layout target
     - SS
     - TT
     - FF
   * - core_clk skew (at most 80 ps)
     - 79.5 ps
     - 57.2 ps
     - 43.0 ps
   * - core_clk insertion (at most 350 ps)
     - 336.8 ps
     - 271.1 ps
     - 238.1 ps
   * - fwd_clk at its pin (at most 420 ps)
     - 377.7 ps
     - 297.5 ps
     - 258.6 ps
   * - utilization, SLVT share
     - 51.8%, 2.7%
     -
     - 

Checks that were not run, or not in full
========================================

* The second build from a clean checkout of this commit, which is to show make's status
  0, SIGNOFF PASS and the first build's checksums, has not been run.
* DRC ran on the windows that the sign-off command draws (a fifth of the die); other
  windows are drawn with ``--seed`` and were not run.
* The kit has no LVS deck: the sign-off command traces pins and nets on the layout.
* IR drop is static, with ideal supplies on the M9 pins; no dynamic drop was run.
* The memories are the kit's abstract fakeram7_2048x39: no layout in the GDS, and their
  power rests on the Liberty's clock-pin figure (an estimate).
* ``make model`` (the Murphi models) is outside ``make signoff`` and was not run.
* The ECO stage was run on release 1.0's routed database with no change and with its own
  repair, but not with a single inserted buffer.
* Flat timing with a top was not run: there is no top here.

Open items
==========

* **Second build**: see above.
* **Power record**: 100.06 mW, 4.2% over route-4's record; runs/signoff.csv now holds
  release-1.0.1's figures.
* **Clock skew margin**: the pads to the nearest pad made the latest flops 11.5 ps later
  at SS, and core_clk's skew of 79.5 ps at SS keeps 0.5 ps to its 80 ps limit.
* **Lane window**: +1.4 ps of lane output setup at FF and +2.6 ps of output hold at SS. No change was made; the specification's lane window
  section gives what bounds it.
* **IR drop share**: 1.35% and 1.88% meet the 3% limit but not the specification's 1%
  design share for the block.
* **Model check margin**: a lane arc moved by less than about 4.8 ps would pass the
  check, whose residual is the model writer's own delay calculation (1.83 ps at SS).
* **Model and RTL differences in untested corner cases**, the rate run's length, the
  absent loop-gain registers and two surviving mutants, as listed in the README.
