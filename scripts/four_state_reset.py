#!/usr/bin/env python3
# Four-state reset simulation
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

from scan_flush import CLOCK_TO_Q_NS, NetlistError, cell_models, missing_models, read_cells, simulation_text

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/four_state/fujara_sfn_reset_tb.sv"
BENCH_TOP = "fujara_sfn_reset_tb"
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
STDCELL_DIR = PLATFORM / "verilog/stdcell"
SEQ_MODEL = STDCELL_DIR / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODEL = PLATFORM / "verilog/fakeram7_2048x39.v"
SEQ_LIBERTY = PLATFORM / "lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
MACRO_LIBERTY = PLATFORM / "lib/NLDM/fakeram7_2048x39.lib"
DOMAINS = ("core", "mi", "p")

# Icarus does not model these timing constructs of the cell models, and ignores them
KNOWN_NOTICES = ("sorry: ifnone with an edge-sensitive path is not supported",)


def fail(message):
    print(f"four_state: FAIL {message}", flush=True)
    sys.exit(1)


def require_file(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


def shown(command):
    return " ".join(str(part).replace(f"{ROOT}/", "") for part in command)


def run_step(name, command, log_path, timeout):
    print(f"four_state: {name}: {shown(command)}", flush=True)
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                                env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        fail(f"{name} ran past {timeout} s")
    elapsed = time.monotonic() - start
    log_path.write_text(result.stdout + result.stderr)
    return result, elapsed


parser = argparse.ArgumentParser(description="Four-state reset simulation of fujara_sfn in Icarus")
parser.add_argument("--netlist", help="gate-level netlist to simulate in place of the RTL")
parser.add_argument("--source", action="append", default=[],
                    help="file that replaces the RTL file of the same name (repeatable)")
parser.add_argument("--reset-ns", action="append", default=[], metavar="DOMAIN=NS",
                    help="assertion length of one reset: core, mi or p (0 leaves it inactive)")
parser.add_argument("--check-from-ns", type=int, help="time of the first output check")
parser.add_argument("--run-ns", type=int, default=2000, help="simulated time")
parser.add_argument("--name", help="run directory in the work folder")
parser.add_argument("--timeout", type=int, default=1800, help="limit for each tool in seconds")
parser.add_argument("--work", default="build/four_state", help="folder for the run directories and model copies")
args = parser.parse_args()

# Check the tools and inputs
tools = ["iverilog", "vvp"] + ([] if args.netlist else ["yosys"])
for tool in tools:
    if shutil.which(tool) is None:
        fail(f"tool {tool} not found on PATH")
for path in (BENCH, SEQ_MODEL, MACRO_MODEL):
    require_file(path)
version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
print(f"four_state: {version[0] if version else 'iverilog version unknown'}", flush=True)
design = json.loads(require_file(ROOT / "design.json").read_text())
top = design["top"]

plusargs = [f"+run_ns={args.run_ns}"]
for setting in args.reset_ns:
    domain, _, value = setting.partition("=")
    if domain not in DOMAINS or not value.isdigit():
        fail(f"bad --reset-ns {setting}, expected one of {', '.join(DOMAINS)} = whole ns")
    plusargs.append(f"+{domain}_reset_ns={value}")
if args.check_from_ns is not None:
    plusargs.append(f"+check_from_ns={args.check_from_ns}")

name = args.name or ("netlist" if args.netlist else "rtl")
work = ROOT / args.work
out = work / name
out.mkdir(parents=True, exist_ok=True)
models = work / "models"
models.mkdir(parents=True, exist_ok=True)
print(f"four_state: run {name} in {shown([out])}", flush=True)

# Copy the macro model without its specify block, which Icarus cannot parse
macro_copy = models / MACRO_MODEL.name
macro_text = MACRO_MODEL.read_text()
macro_copy.write_text(re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", macro_text, flags=re.S))

timings = {}
if args.netlist:
    netlist = require_file(args.netlist).resolve()
    netlist_text = netlist.read_text()
    print(f"four_state: netlist {netlist}", flush=True)

    # Rename cells that share a name with a net, and give every register a clock-to-output
    # delay so that the zero-delay clock tree cannot reorder captures
    try:
        cells = read_cells(netlist_text)
        simulated_text, clashes = simulation_text(netlist_text, cells)
        cell_files = cell_models(netlist_text, out / "models")
    except NetlistError as error:
        fail(f"{netlist}: {error}")
    if clashes:
        print(f"four_state: {len(clashes)} cells share their name with a net ({', '.join(clashes[:3])}"
              f"{', ...' if len(clashes) > 3 else ''}), renamed with _cell in the simulated copy", flush=True)
    simulated = out / "netlist.v"
    simulated.write_text(simulated_text)
    print(f"four_state: {len(cells)} cells, threshold flavours "
          f"{' '.join(sorted(set(re.findall(r'_ASAP7_75t_([A-Z]+)', netlist_text))))}, "
          f"clock to output {CLOCK_TO_Q_NS} ns", flush=True)

    # Refuse a netlist with a cell that no model defines
    missing = missing_models(cells, cell_files + [macro_copy])
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")
    design_files = [simulated]
    library_files = cell_files + [macro_copy]
else:
    # Replace RTL files by name where asked
    sources = [ROOT / path for path in design["files"]]
    for replacement in args.source:
        replacement = require_file(replacement).resolve()
        matches = [index for index, path in enumerate(sources) if path.name == replacement.name]
        if not matches:
            fail(f"{replacement.name} is not an RTL file of {top}")
        sources[matches[0]] = replacement
        print(f"four_state: {replacement} replaces rtl/{replacement.name}", flush=True)
    for path in sources:
        require_file(path)
    require_file(SEQ_LIBERTY)
    require_file(MACRO_LIBERTY)

    # Elaborate the RTL with the synthesis front end, because Icarus 13 rejects a variable
    # index into an array of packed structures. Initial values are dropped so that every
    # register starts unknown, and case statements become mux chains that pass an unknown
    # select on to their output.
    elaborated = out / f"{top}_rtl.v"
    elaborated.unlink(missing_ok=True)
    script = out / "elaborate.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {SEQ_LIBERTY}",
        f"read_liberty -lib {MACRO_LIBERTY}",
        "read_slang --keep-hierarchy --compat=vcs --ignore-assertions "
        f"--top {top} " + " ".join(str(path) for path in sources),
        "setattr -unset init",
        f"hierarchy -check -top {top}",
        "proc",
        "pmuxtree",
        f"write_verilog -noattr {elaborated}",
        "",
    ]))
    result, timings["elaborate"] = run_step(
        "elaborate", ["yosys", "-q", "-l", out / "elaborate.log", "-s", script],
        out / "elaborate.out", args.timeout)
    if result.returncode != 0 or not elaborated.is_file():
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail("yosys could not elaborate the RTL")
    design_files = [elaborated]
    library_files = [SEQ_MODEL, macro_copy]

# Compile
image = out / "sim.vvp"
image.unlink(missing_ok=True)
command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", BENCH_TOP, "-o", image, BENCH]
command += design_files + library_files
result, timings["compile"] = run_step("compile", command, out / "compile.log", args.timeout)
messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
notices = [line for line in messages if any(known in line for known in KNOWN_NOTICES)]
for line in messages:
    if line not in notices:
        print(f"  {line}")
print(f"four_state: compile: {len(notices)} notices about unmodelled specify paths ignored", flush=True)
if result.returncode != 0 or not image.is_file():
    fail("iverilog failed")

# Simulate, passing the bench's progress lines on as they come
command = ["vvp", "-n", image] + plusargs
print(f"four_state: simulate: {shown(command)}", flush=True)
start = time.monotonic()
lines = []
with open(out / "sim.log", "w") as log:
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True)
    watchdog = threading.Timer(args.timeout, process.kill)
    watchdog.start()
    for line in process.stdout:
        log.write(line)
        lines.append(line.rstrip("\n"))
        if line.startswith("four_state:") or "error" in line.lower():
            print(f"  {line.rstrip()}", flush=True)
    process.wait()
    watchdog.cancel()
timings["simulate"] = time.monotonic() - start

# Count the macro model's warnings about an unknown address or write enable
macro_warnings = sum(1 for line in lines if "in fakeram7_2048x39" in line)
print(f"four_state: {macro_warnings} macro accesses with an unknown address or write enable", flush=True)
print("four_state: times " + ", ".join(f"{step} {seconds:.1f} s" for step, seconds in timings.items()),
      flush=True)

# Judge
if process.returncode != 0:
    fail(f"vvp exited with {process.returncode}")
if any(line.startswith("four_state: FAIL") for line in lines):
    fail(f"unknown or missing values, see {shown([out / 'sim.log'])}")
if "four_state: PASS" not in lines:
    fail("the bench did not finish")
if macro_warnings:
    fail("a macro was accessed with an unknown address or write enable")
print(f"four_state: PASS {name}", flush=True)
