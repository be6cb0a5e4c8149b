#!/usr/bin/env python3
"""Memory access rate over the power workload."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_COUNT = 24
MACRO_MW_PER_ACCESS_CYCLE = 3.0


def fail(message):
    print(f"macro_activity: FAIL: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/macro_activity")
parser.add_argument("--test", default="workload")
parser.add_argument("--expect", type=int, default=MACRO_COUNT, help="number of memory instances")
args = parser.parse_args()

for tool in ("verilator", "make"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")

# Build the bench with the counter bound to every memory wrapper
design = json.loads((ROOT / "design.json").read_text())
sources = [ROOT / name for name in design["files"]] + [ROOT / name for name in design["bench"]["files"]]
counter = ROOT / "tests/power/macro_activity.sv"
models = ROOT / "tests/power/cell_models.sv"
out = (ROOT / args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
           "--Mdir", str(out / "obj"), "--cc", "--main", "--exe", "--build", "-j", "4",
           "--top-module", design["bench"]["top"], "-o", "bench",
           "-I" + str(ROOT / "tb"), "-I" + str(ROOT / "rtl")] + [str(models)] + [str(path) for path in sources] + [str(counter)]
print(f"macro_activity: building the bench with {len(sources)} sources", flush=True)
build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
(out / "build.log").write_text(build.stdout + build.stderr)
if build.returncode != 0:
    print(build.stderr[-3000:])
    fail("verilator build failed")

# Run the workload and collect each memory's count
print(f"macro_activity: running +test={args.test}", flush=True)
try:
    run = subprocess.run([str(out / "obj/bench"), f"+test={args.test}"], cwd=ROOT,
                         capture_output=True, text=True, timeout=900)
except subprocess.TimeoutExpired:
    fail("the run timed out")
(out / "run.log").write_text(run.stdout + run.stderr)
if run.returncode != 0:
    fail(f"the run exited with {run.returncode}")
if re.search(r"^(FAIL|ERROR)|\bFAILED\b", run.stdout, re.MULTILINE):
    fail("the bench reported a failure")

counts = {}
for line in run.stdout.splitlines():
    match = re.match(r"MACRO_ACTIVITY (\S+) (\d+) (\d+)$", line.strip())
    if match:
        counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    elif line.startswith("MACRO_ACTIVITY"):
        fail(f"unparsed line: {line}")
if len(counts) != args.expect:
    fail(f"{len(counts)} memories counted, {args.expect} expected")
cycles = {total for _, total in counts.values()}
if len(cycles) != 1 or 0 in cycles:
    fail(f"memories saw different or no clock cycles: {sorted(cycles)}")
cycles = cycles.pop()

# Report per memory and the mean rate
rows = []
for path, (accesses, _) in sorted(counts.items()):
    rows.append({"instance": path, "accesses": accesses, "rate": accesses / cycles})
    print(f"macro_activity: {path:70s} {accesses:9d} {accesses / cycles:7.4f}")
mean = sum(row["rate"] for row in rows) / len(rows)
macro_mw = MACRO_MW_PER_ACCESS_CYCLE * mean
summary = {"test": args.test, "cycles": cycles, "memories": rows, "mean_rate": mean,
           "macro_mw": macro_mw, "mw_per_access_cycle": MACRO_MW_PER_ACCESS_CYCLE}
(out / "macro_activity.json").write_text(json.dumps(summary, indent=2) + "\n")
print(f"macro_activity: {cycles} core cycles, mean access rate {mean:.4f}, "
      f"{macro_mw:.3f} mW per memory at {MACRO_MW_PER_ACCESS_CYCLE} mW per access cycle")
print("macro_activity: PASS")
