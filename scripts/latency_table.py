#!/usr/bin/env python3
# Emission latency table
import argparse
import datetime
import json
import re
import resource
import shutil
import subprocess
import sys
import textwrap
import threading
import time
from pathlib import Path

from scan_flush import without_timing

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
STDCELL_DIR = PLATFORM / "verilog/stdcell"
MACRO_MODEL = PLATFORM / "verilog/fakeram7_2048x39.v"
CHANNELS = 4
LATENCY_LIMIT = 19
OFFSETS = ("0x80000000", "0x00000000", "0x7fffffff")
FFT_NAMES = ("1K", "2K", "4K", "8K")
GUARD_NAMES = ("1/128", "1/32", "1/16", "19/256", "1/8", "19/128", "1/4")

# Correct the kit's macro model, which ORs each write into the old word
MACRO_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
MACRO_WRITE_FIXED = "mem[addr_in] <= wd_in;"

CASE_LINE = re.compile(
    r"LATENCY channel (\d) fft (\d)K guard (\d+/\d+) offset (0x[0-9a-f]{8}) matches (\d+) "
    r"measured (\d+) min (-|\d+) max (-|\d+) bins (-|[\d,]+)$")
FIGURE_LINE = re.compile(r"FIGURE (emission_latency_(?:min|max)_cycles) (-?\d+)$")


def fail(message):
    print(f"latency_table: FAIL {message}", flush=True)
    sys.exit(1)


def require_file(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


def shown(command):
    return " ".join(str(part).replace(f"{ROOT}/", "") for part in command)


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def codes(text, limit, what):
    if not text or any(not character.isdigit() or int(character) >= limit for character in text):
        fail(f"bad {what} codes '{text}', expected digits below {limit}")
    if len(set(text)) != len(text):
        fail(f"{what} codes '{text}' repeat a code")
    return [int(character) for character in text]


def kit_models(flavours, directory):
    """Write the kit's cell models for each threshold flavour, with the sequential cells'
    timing checks removed, and the corrected macro model. Returns the files."""
    base_models = sorted(STDCELL_DIR.glob("asap7sc7p5t_*.v"))
    if len(base_models) != 5:
        fail(f"expected 5 cell model files in {STDCELL_DIR}, found {len(base_models)}")
    directory.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in flavours:
        for model in base_models:
            text = model.read_text()
            if flavour != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if "_SEQ_" in model.name:
                text = without_timing(text)
                if "specify" in text:
                    fail(f"unexpected layout of {model}")
            copy = directory / f"{model.stem}_{flavour}.v"
            copy.write_text(text)
            files.append(copy)
    macro_text = require_file(MACRO_MODEL).read_text()
    if macro_text.count(MACRO_WRITE) != 1:
        fail(f"{MACRO_MODEL} no longer has the write that the copy corrects")
    macro_text = macro_text.replace(MACRO_WRITE, MACRO_WRITE_FIXED)
    macro_text = re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", macro_text, flags=re.S)
    macro_copy = directory / MACRO_MODEL.name
    macro_copy.write_text(macro_text)
    return files + [macro_copy]


def run_step(name, command, log_path, timeout):
    print(f"latency_table: {name}: {shown(command)}", flush=True)
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name} ran past {timeout} s")
    log_path.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"{name} exited with {result.returncode}, see {log_path}")
    return time.monotonic() - start


def build(name, design_files, out, timeout):
    """Verilate the bench with the given design files and compile it."""
    design = json.loads(require_file(ROOT / "design.json").read_text())
    bench = design["bench"]
    bench_files = [require_file(ROOT / path) for path in bench["files"]]
    obj = out / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-assign", "unique", "--x-initial", "unique",
               "--cc", "--main", "--exe", "--Mdir", obj, "--top-module", bench["top"], "-o", "bench",
               "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-I" + str(ROOT / "tb"), "-I" + str(ROOT / "rtl")] + design_files + bench_files
    seconds = run_step(f"{name}: verilate", command, out / "verilate.log", timeout)
    command = ["make", "-s", "-C", obj, "-f", f"V{bench['top']}.mk", "-j", "4",
               "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    seconds += run_step(f"{name}: compile", command, out / "compile.log", timeout)
    return obj / "bench", seconds


def simulate(name, binary, plusargs, out, timeout):
    """Run the sweep, passing the case lines on as they come."""
    command = [binary, "+test=latency_sweep"] + plusargs + ["+period_ns=1"]
    print(f"latency_table: {name}: simulate: {shown(command)}", flush=True)
    start = time.monotonic()
    lines = []
    expired = threading.Event()
    with open(out / "sim.log", "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(("LATENCY", "ERROR", "BENCH", "FIGURE")) or "latency sweep" in line:
                print(f"  {name}: {line}", flush=True)
        process.wait()
        watchdog.cancel()
    seconds = time.monotonic() - start
    if expired.is_set():
        fail(f"{name}: the bench ran past {timeout} s")
    if process.returncode != 0:
        fail(f"{name}: the bench exited with {process.returncode}, see {out / 'sim.log'}")
    return lines, seconds


def judge(name, lines, ffts, guards, matches):
    """Parse the case lines of one run and hold them to the expected cases. Returns the
    rows by case and the one latency that every match showed."""
    problems = []
    cases = {}
    figures = {}
    for line in lines:
        if line.startswith("FIGURE emission_latency"):
            match = FIGURE_LINE.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            figures[match[1]] = int(match[2])
        if not line.startswith("LATENCY"):
            continue
        match = CASE_LINE.match(line)
        if not match:
            problems.append(f"unparsed line: {line}")
            continue
        channel = int(match[1])
        fft = FFT_NAMES.index(f"{match[2]}K") if f"{match[2]}K" in FFT_NAMES else -1
        guard = GUARD_NAMES.index(match[3]) if match[3] in GUARD_NAMES else -1
        offset = match[4]
        if fft < 0 or guard < 0 or offset not in OFFSETS or channel >= CHANNELS:
            problems.append(f"case outside the sweep: {line}")
            continue
        key = (channel, fft, guard, offset)
        if key in cases:
            problems.append(f"case reported twice: {line}")
        matched, measured = int(match[5]), int(match[6])
        if matched != matches or measured != matches:
            problems.append(f"{matched} matches and {measured} latencies where {matches} were due: {line}")
        if measured == 0:
            continue
        bins = [int(value) for value in match[9].split(",")] if match[9] != "-" else []
        cases[key] = {"matches": matched, "min": int(match[7]), "max": int(match[8]), "bins": bins}

    # Every case once, one latency everywhere, within the limit
    expected = {(channel, fft, guard, offset) for channel in range(CHANNELS) for fft in ffts
                for guard in guards for offset in OFFSETS}
    missing = sorted(expected - set(cases))
    if missing:
        channel, fft, guard, offset = missing[0]
        problems.append(f"{len(missing)} cases without a measured latency, first channel {channel} "
                        f"{FFT_NAMES[fft]} guard {GUARD_NAMES[guard]} offset {offset}")
    values = sorted({row["min"] for row in cases.values()} | {row["max"] for row in cases.values()})
    latency = values[0] if len(values) == 1 else None
    if len(values) > 1:
        problems.append(f"the latency differs between matches: {values} cycles")
    if values and values[-1] > LATENCY_LIMIT:
        problems.append(f"latency {values[-1]} cycles is above the limit of {LATENCY_LIMIT}")
    for figure in ("emission_latency_min_cycles", "emission_latency_max_cycles"):
        if latency is not None and figures.get(figure) != latency:
            problems.append(f"FIGURE {figure} is {figures.get(figure)}, the case lines give {latency}")

    # The bench's own verdict
    errors = [line for line in lines if line.startswith(("ERROR", "%Error")) or "Assertion failed" in line]
    if errors:
        problems.append(f"the bench printed {len(errors)} errors, first: {errors[0]}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        problems.append("the bench did not pass")

    if problems:
        for problem in problems:
            print(f"latency_table: {name}: {problem}", flush=True)
        fail(f"{name}: {len(problems)} {'problem' if len(problems) == 1 else 'problems'} in the sweep")
    bins = sorted({value for row in cases.values() for value in row["bins"]})
    print(f"latency_table: {name}: {len(cases)} cases, {matches * len(cases)} matches, latency {latency} cycles, "
          f"residual bins {bins[0]} to {bins[-1]}", flush=True)
    return cases, latency, bins


def grid_table(title, run_label, cases, ffts, guards):
    """One row per channel, FFT size and guard fraction, with a column for each offset."""
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - Run", "     - Channel", "     - FFT", "     - Guard",
             "     - Offset 0x80000000", "     - Offset 0", "     - Offset 0x7FFFFFFF", "     - Matches"]
    for channel in range(CHANNELS):
        for fft in ffts:
            for guard in guards:
                rows = [cases[(channel, fft, guard, offset)] for offset in OFFSETS]
                lines.append(f"   * - {run_label}")
                lines.append(f"     - {channel}")
                lines.append(f"     - {FFT_NAMES[fft]}")
                lines.append(f"     - {GUARD_NAMES[guard]}")
                for row in rows:
                    lines.append(f"     - {row['min']}")
                lines.append(f"     - {sum(row['matches'] for row in rows)}")
    return lines + [""]


def list_codes(names, chosen):
    return ", ".join(names[code] for code in chosen)


def spoken_codes(names, chosen):
    words = [names[code] for code in chosen]
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def paragraph(text):
    return textwrap.fill(text, width=90).splitlines() + [""]


parser = argparse.ArgumentParser(description="Emission latency by channel, mode and offset on the RTL and a netlist")
parser.add_argument("--netlist", default="build/fujara_sfn/6_final.v", help="gate-level netlist")
parser.add_argument("--run-name", default="final netlist", help="name of the layout run that wrote the netlist")
parser.add_argument("--netlist-commit", help="commit the netlist was built from (default HEAD)")
parser.add_argument("--rtl-ffts", default="0123", help="FFT size codes swept on the RTL")
parser.add_argument("--rtl-guards", default="0123456", help="guard fraction codes swept on the RTL")
parser.add_argument("--netlist-ffts", default="0", help="FFT size codes swept on the netlist")
parser.add_argument("--netlist-guards", default="06", help="guard fraction codes swept on the netlist")
parser.add_argument("--netlist-jobs", type=int, default=1,
                    help="netlist simulations run side by side, one FFT size and guard fraction each")
parser.add_argument("--matches", type=int, default=2, help="matches in each case")
parser.add_argument("--out", default="runs/latency.rst", help="table to write")
parser.add_argument("--work", default="build/latency", help="folder for models, builds and logs")
parser.add_argument("--timeout", type=int, default=7200, help="limit for each tool in seconds")
args = parser.parse_args()

# Check the tools and inputs
for tool in ("verilator", "make", "git"):
    if shutil.which(tool) is None:
        fail(f"tool {tool} not found on PATH")
if args.matches < 1:
    fail("--matches must be at least 1")
if args.netlist_jobs < 1:
    fail("--netlist-jobs must be at least 1")
rtl_ffts = codes(args.rtl_ffts, 4, "RTL FFT size")
rtl_guards = codes(args.rtl_guards, 7, "RTL guard")
netlist_ffts = codes(args.netlist_ffts, 4, "netlist FFT size")
netlist_guards = codes(args.netlist_guards, 7, "netlist guard")
netlist = require_file(ROOT / args.netlist).resolve()
version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.split()
simulator = " ".join(version[:2]) if len(version) >= 2 else "Verilator"
design = json.loads(require_file(ROOT / "design.json").read_text())
head = git("rev-parse", "--short", "HEAD")
netlist_commit = args.netlist_commit or head
sources = list(design["files"]) + list(design["bench"]["files"])
changed = git("diff", "--name-only", "HEAD", "--", *sources).split()
work = (ROOT / args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
started = datetime.datetime.now(datetime.timezone.utc)
print(f"latency_table: {simulator}, HEAD {head}, netlist {args.netlist} of {args.run_name} ({netlist_commit})",
      flush=True)
if changed:
    print(f"latency_table: uncommitted changes in {', '.join(changed)}", flush=True)

# Sweep the RTL
rtl_out = work / "rtl"
rtl_out.mkdir(parents=True, exist_ok=True)
rtl_models = [path for path in kit_models(["R"], work / "models_rtl") if "_SEQ_" in path.name or "fakeram" in path.name]
rtl_binary, rtl_build_seconds = build("rtl", rtl_models + [ROOT / path for path in design["files"]], rtl_out,
                                      args.timeout)
plusargs = [f"+sweep_ffts={args.rtl_ffts}", f"+sweep_guards={args.rtl_guards}", f"+sweep_matches={args.matches}"]
rtl_lines, rtl_seconds = simulate("rtl", rtl_binary, plusargs, rtl_out, args.timeout)
rtl_cases, rtl_latency, rtl_bins = judge("rtl", rtl_lines, rtl_ffts, rtl_guards, args.matches)

# Sweep the netlist with the kit's models of every threshold flavour in it
netlist_out = work / "netlist"
netlist_out.mkdir(parents=True, exist_ok=True)
flavours = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", netlist.read_text())) | {"R"})
print(f"latency_table: netlist cells of flavours {' '.join(flavours)}", flush=True)
netlist_models = kit_models(flavours, work / "models_netlist")
netlist_binary, netlist_build_seconds = build("netlist", netlist_models + [netlist], netlist_out, args.timeout)
if args.netlist_jobs == 1:
    plusargs = [f"+sweep_ffts={args.netlist_ffts}", f"+sweep_guards={args.netlist_guards}",
                f"+sweep_matches={args.matches}"]
    netlist_lines, netlist_seconds = simulate("netlist", netlist_binary, plusargs, netlist_out, args.timeout)
else:
    # One simulation for each FFT size and guard fraction, the largest first,
    # so that the long ones start early; each writes a log of its own
    pairs = sorted(((fft, guard) for fft in netlist_ffts for guard in netlist_guards), key=lambda pair: -pair[0])
    results = {}
    failures = []

    def sweep_pair(pair):
        fft, guard = pair
        name = f"netlist {FFT_NAMES[fft]} {GUARD_NAMES[guard]}"
        job_out = netlist_out / f"job_{fft}{guard}"
        job_out.mkdir(parents=True, exist_ok=True)
        plusargs = [f"+sweep_ffts={fft}", f"+sweep_guards={guard}", f"+sweep_matches={args.matches}"]
        try:
            results[pair] = simulate(name, netlist_binary, plusargs, job_out, args.timeout)[0]
        except SystemExit:
            failures.append(name)

    start = time.monotonic()
    pending = list(pairs)
    running = []
    while pending or running:
        running = [thread for thread in running if thread.is_alive()]
        while pending and len(running) < args.netlist_jobs:
            thread = threading.Thread(target=sweep_pair, args=(pending.pop(0),))
            thread.start()
            running.append(thread)
        time.sleep(1)
    netlist_seconds = time.monotonic() - start
    if failures:
        fail(f"{len(failures)} netlist simulations failed: {', '.join(failures)}")
    netlist_lines = [line for pair in pairs for line in results[pair]]
netlist_cases, netlist_latency, netlist_bins = judge("netlist", netlist_lines, netlist_ffts, netlist_guards, args.matches)
if netlist_latency != rtl_latency:
    fail(f"the netlist's latency of {netlist_latency} cycles differs from the RTL's {rtl_latency}")
peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
print(f"latency_table: times: RTL build {rtl_build_seconds:.0f} s, sweep {rtl_seconds:.0f} s; "
      f"netlist build {netlist_build_seconds:.0f} s, sweep {netlist_seconds:.0f} s; "
      f"largest process {peak_gb:.1f} GB", flush=True)

# Write the table
rtl_label = f"HEAD {head}" + (f" with uncommitted changes in {', '.join(changed)}" if changed else "")
rtl_count = len(rtl_cases) * args.matches
netlist_count = len(netlist_cases) * args.matches
if args.matches == 1:
    aim = "once, with the residual aimed at the middle of the 80-cycle test window"
elif args.matches == 2:
    aim = "twice, with the residual aimed at the first and at the last cycle of the 80-cycle test window"
else:
    aim = f"{args.matches} times, with the residual aimed at points spread evenly over the 80-cycle test window"
title = "Emission latency"
text = [
    f".. Generated by scripts/latency_table.py on {started:%Y-%m-%d}. Do not edit, run the script again.",
    "",
    title,
    "=" * len(title),
    "",
]
text += paragraph(
    "The first bit of a superframe that a match starts in test cycle m must be on its lane a "
    f"fixed number of cycles after m, at most {LATENCY_LIMIT}, at every offset, mode and channel. "
    "This table gives that latency as the testbench measured it in its latency_sweep run, on the "
    f"RTL and on a gate-level netlist (run {args.run_name}).")
text += paragraph(
    "Each case sets OFFSET_c and MODE_c of one channel (S = 2, F = 1), writes a superframe and "
    f"matches it {aim}. The offsets are the extremes 0x80000000 and 0x7FFFFFFF and the middle "
    "value 0. The timestamp's subsecond unit rounds each target, so the residual moves from the "
    f"aimed cycle. The matches met residual bins {rtl_bins[0]} to {rtl_bins[-1]} on the RTL and "
    f"{netlist_bins[0]} to {netlist_bins[-1]} on the netlist. The four channels run their cases "
    "at the same time. The testbench checks every lane word in value and cycle, and it fails on "
    "any latency other than the specification's. The script then requires one line for each "
    "case, every match measured, and one latency throughout.")
text += [
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Run",
    "     - Design",
    "     - FFT sizes",
    "     - Guard fractions",
    "     - Cases",
    "     - Matches",
    "     - Latency (cycles)",
    "     - Build, sweep",
    "   * - RTL",
    f"     - rtl/ at {rtl_label}",
    f"     - {list_codes(FFT_NAMES, rtl_ffts)}",
    f"     - {list_codes(GUARD_NAMES, rtl_guards)}",
    f"     - {len(rtl_cases)}",
    f"     - {rtl_count}",
    f"     - {rtl_latency}",
    f"     - {rtl_build_seconds:.0f} s, {rtl_seconds:.0f} s",
    f"   * - {args.run_name}",
    f"     - {args.netlist}, built from {netlist_commit}",
    f"     - {list_codes(FFT_NAMES, netlist_ffts)}",
    f"     - {list_codes(GUARD_NAMES, netlist_guards)}",
    f"     - {len(netlist_cases)}",
    f"     - {netlist_count}",
    f"     - {netlist_latency}",
    f"     - {netlist_build_seconds:.0f} s, {netlist_seconds:.0f} s"
    + (f" ({args.netlist_jobs} simulations side by side)" if args.netlist_jobs > 1 else ""),
    "",
]
text += paragraph(
    f"Both runs were made on {started:%Y-%m-%d} with {simulator} and the testbench at {rtl_label}. "
    "Cells are simulated with the kit's Verilog models of each threshold flavour, with zero delay. "
    "The macro model is the kit's, with its write corrected to replace the word, because the kit's "
    "model ORs the new word into the old one. On the netlist every channel was swept at the three "
    f"offsets with {spoken_codes(FFT_NAMES, netlist_ffts)} symbols and "
    f"{'guard fraction' if len(netlist_guards) == 1 else 'guard fractions'} "
    f"{spoken_codes(GUARD_NAMES, netlist_guards)}"
    + (". The netlist covers every mode that the RTL run covers."
       if set(netlist_ffts) >= set(rtl_ffts) and set(netlist_guards) >= set(rtl_guards) else
       ". The other modes were simulated on the RTL only, because the netlist simulates at a few "
       "hundred cycles a second."))
text += ["Results", "-------", ""]
text += paragraph(
    "Each offset column gives the latency in core cycles that every match of that case showed. "
    "Matches counts the matches of a row over its three offsets.")
text += grid_table(args.run_name, args.run_name, netlist_cases, netlist_ffts, netlist_guards)
text += grid_table("RTL", "RTL", rtl_cases, rtl_ffts, rtl_guards)
out_path = ROOT / args.out
out_path.parent.mkdir(parents=True, exist_ok=True)
out_path.write_text("\n".join(text))
print(f"latency_table: wrote {shown([out_path])}", flush=True)
print(f"latency_table: PASS latency {rtl_latency} cycles in {rtl_count} RTL and {netlist_count} netlist matches",
      flush=True)
