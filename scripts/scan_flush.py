#!/usr/bin/env python3
# Scan chain flush simulation
import argparse
import json
import re
import shutil
import subprocess
import sys
import threading
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scan/scan_flush_tb.sv"
BENCH_TOP = "scan_flush_tb"
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
STDCELL_DIR = PLATFORM / "verilog/stdcell"
MACRO_MODEL = PLATFORM / "verilog/fakeram7_2048x39.v"
CHAIN_CLOCKS = ("core_clk", "mi_clk", "pclk")
BENCH_CHAINS = 8
SHIFT_PATTERN = (0, 0, 1, 1, 0, 1)
CLOCK_TO_Q_NS = 0.02

# Icarus does not model these timing constructs of the cell models, and ignores them
KNOWN_NOTICES = ("sorry: ifnone with an edge-sensitive path is not supported",)

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|\{[^}]*\}|[^()\s]+)\s*\)")
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?\\?(\S+?)\s*;", re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class NetlistError(Exception):
    pass


def read_cells(text):
    """Map each cell of a flat netlist to its master, its pin connections and the text
    spans of its name and its connection list."""
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins, match.span(2), match.span(3))
    if not cells:
        raise NetlistError("no cell instances found")
    return cells


def simulation_text(text, cells, edits=()):
    """Return the netlist text with the given (span, replacement) edits, and with every cell
    renamed that has the name of a net, together with those names. Verilog keeps cells and
    nets in one name space, so Icarus rejects a netlist in which the two meet."""
    clashes = sorted(set(cells) & set(DECLARATION.findall(text)))
    edits = list(edits)
    for name in clashes:
        edits.append((cells[name][2], f"{name}_cell" if re.fullmatch(r"\w+", name) else f"\\{name}_cell "))
    pieces = []
    position = 0
    for (begin, end), replacement in sorted(edits):
        pieces += [text[position:begin], replacement]
        position = end
    return "".join(pieces) + text[position:], clashes


def without_timing(text):
    """Drop the timing checks and timing-only gates of each sequential model, and feed the
    delayed copies of its pins from the pins, as the ignored timing checks would."""
    modules = []
    for module in re.split(r"(?=^module )", text, flags=re.M):
        inputs = set()
        for names in re.findall(r"^\s*input ([^;]*);", module, flags=re.M):
            inputs.update(name.strip() for name in names.split(","))
        module = re.sub(r"\n\t// Timing\n.*?endspecify\n", "\n", module, flags=re.S)

        def feed(match):
            names = [name.strip() for name in match[2].split(",")]
            if not all(name.startswith("delayed_") and name[len("delayed_"):] in inputs for name in names):
                return match[0]
            return match[1] + "wire " + ", ".join(f"{name} = {name[len('delayed_'):]}" for name in names) + ";"

        modules.append(re.sub(r"^(\s*)wire ([^;]*);", feed, module, flags=re.M))
    return "".join(modules)


def cell_models(netlist_text, directory):
    """Copy the kit's cell models for every threshold flavour of the netlist, with a
    clock-to-output delay on every register, and return the files to compile.

    The platform ships RVT models only, and the cells of one function behave alike in every
    flavour. The delay keeps a flop whose clock branch is more buffers deep from seeing the
    value that its neighbour captures at the same edge."""
    base_models = sorted(STDCELL_DIR.glob("asap7sc7p5t_*.v"))
    if len(base_models) != 5:
        raise NetlistError(f"expected 5 cell model files in {STDCELL_DIR}, found {len(base_models)}")
    empty = STDCELL_DIR / "empty.v"
    if not empty.is_file():
        raise NetlistError(f"missing file {empty}")
    directory.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", netlist_text)) | {"R"}):
        for model in base_models + [empty]:
            text = model.read_text()
            if "_SEQ_" not in model.name and flavour == "R":
                files.append(model)
                continue
            if flavour != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if "_SEQ_" in model.name:
                text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                      rf"\1buf #({CLOCK_TO_Q_NS}) (\2, \3);", text, flags=re.M)
                text = without_timing(text)
                if count == 0 or "specify" in text:
                    raise NetlistError(f"unexpected layout of {model}")
            copy = directory / f"{model.stem}_{flavour}.v"
            copy.write_text(text)
            files.append(copy)
    return files


def missing_models(cells, model_files):
    defined = set()
    for model in model_files:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), flags=re.M))
    return sorted({master for master, _, _, _ in cells.values()} - defined)


def fail(message):
    print(f"scan_flush: FAIL {message}", flush=True)
    sys.exit(1)


def require_file(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


def shown(command):
    return " ".join(str(part).replace(f"{ROOT}/", "") for part in command)


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def trace_chain(cells, loads, index):
    """Walk chain index from scan_in through SI and QN to scan_out.

    Returns the flops in order with the inversion parity at each SI, the parity at
    scan_out, and an error text if the chain forks, breaks or loops."""
    net = f"scan_in[{index}]"
    parity = False
    flops = []
    seen = set()
    while True:
        stack = [(net, parity)]
        found = []
        while stack:
            current, current_parity = stack.pop()
            if current == f"scan_out[{index}]":
                found.append((None, current_parity))
            for cell, pin in loads.get(current, []):
                master = cells[cell][0]
                if pin == "SI":
                    found.append((cell, current_parity))
                elif pin == "A" and (is_buffer(master) or is_inverter(master)):
                    output = cells[cell][1].get("Y")
                    if output is not None:
                        stack.append((output, current_parity ^ is_inverter(master)))
        if len(found) != 1:
            return flops, None, f"{'forks' if found else 'breaks'} after {len(flops)} flops"
        flop, parity = found[0]
        if flop is None:
            return flops, parity, None
        if flop in seen:
            return flops, None, f"loops at {flop}"
        seen.add(flop)
        flops.append((flop, parity))
        net = cells[flop][1].get("QN")
        parity = not parity
        if net is None:
            return flops, None, f"ends open at {flop}"


def clock_source(cells, drivers, flop):
    """Follow a clock pin back through buffers, inverters and clock gates to a port."""
    net = cells[flop][1].get("CLK")
    inverted = False
    for _ in range(64):
        if net is None:
            return None, inverted
        if net not in drivers:
            return net, inverted
        master, pins, _, _ = cells[drivers[net]]
        if is_buffer(master) or is_inverter(master):
            net = pins.get("A")
            inverted ^= is_inverter(master)
        elif master.startswith("ICG"):
            net = pins.get("CLK")
        else:
            return None, inverted
    return None, inverted


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of the final netlist in Icarus")
    parser.add_argument("--netlist", default="build/fujara_sfn/6_final.v", help="final netlist")
    parser.add_argument("--chains", default="build/fujara_sfn/reports/scan_chains.json",
                        help="chain file written by the flow's scan trace")
    parser.add_argument("--break", dest="break_chain", type=int, metavar="CHAIN",
                        help="tie the SI pin of the middle flop of CHAIN to 0 in the simulated copy")
    parser.add_argument("--name", help="run directory under build/scan_sim")
    parser.add_argument("--timeout", type=int, default=1800, help="limit for each tool in seconds")
    args = parser.parse_args()

    # Check the tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"tool {tool} not found on PATH")
    netlist = require_file(ROOT / args.netlist).resolve()
    chain_file = require_file(ROOT / args.chains).resolve()
    require_file(BENCH)
    require_file(MACRO_MODEL)
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"scan_flush: {version[0] if version else 'iverilog version unknown'}", flush=True)

    name = args.name or ("flush" if args.break_chain is None else f"break_{args.break_chain}")
    out = ROOT / "build/scan_sim" / name
    out.mkdir(parents=True, exist_ok=True)
    print(f"scan_flush: run {name} in {out.relative_to(ROOT)}", flush=True)
    timings = {}

    # Read the chain file
    try:
        chains = json.loads(chain_file.read_text())["chains"]
        for chain in chains:
            for key in ("chain", "clock", "scan_in", "scan_out", "length", "scan_out_inverted", "flops"):
                if key not in chain:
                    raise KeyError(f"chain {chain.get('chain', '?')} has no field {key}")
        chains.sort(key=lambda chain: chain["chain"])
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"cannot read {chain_file}: {error}")
    if [chain["chain"] for chain in chains] != list(range(BENCH_CHAINS)):
        fail(f"{chain_file} does not hold chains 0 to {BENCH_CHAINS - 1}")
    print(f"scan_flush: chain file {chain_file}, {len(chains)} chains, "
          f"{sum(chain['length'] for chain in chains)} flops", flush=True)

    # Read the netlist
    start = time.monotonic()
    netlist_text = netlist.read_text()
    try:
        cells = read_cells(netlist_text)
    except NetlistError as error:
        fail(f"{netlist}: {error}")
    loads = defaultdict(list)
    drivers = {}
    for cell, (master, pins, _, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = cell
            else:
                loads[net].append((cell, pin))
    timings["read netlist"] = time.monotonic() - start
    print(f"scan_flush: netlist {netlist}, {len(cells)} cells", flush=True)

    # Break the simulated copy where asked
    edits = []
    if args.break_chain is not None:
        if not 0 <= args.break_chain < len(chains):
            fail(f"--break {args.break_chain}: no such chain")
        flops = chains[args.break_chain]["flops"]
        broken_flop = flops[len(flops) // 2]["instance"].replace("\\", "")
        if broken_flop not in cells:
            fail(f"--break: {broken_flop} is not in the netlist")
        span = cells[broken_flop][3]
        body, count = re.subn(r"\.SI\((\\\S+\s|[^()\s]+)\s*\)", ".SI(1'b0)", netlist_text[span[0]:span[1]])
        if count != 1:
            fail(f"--break: {broken_flop} has {count} SI pins")
        edits.append((span, body))
        loads[cells[broken_flop][1]["SI"]].remove((broken_flop, "SI"))
        print(f"scan_flush: chain {args.break_chain} broken at flop {len(flops) // 2} ({broken_flop}), "
              f"SI tied to 0", flush=True)
    simulated_text, clashes = simulation_text(netlist_text, cells, edits)
    if clashes:
        print(f"scan_flush: {len(clashes)} cells share their name with a net ({', '.join(clashes[:3])}"
              f"{', ...' if len(clashes) > 3 else ''}), renamed with _cell in the simulated copy", flush=True)
    simulated = out / "netlist.v"
    simulated.write_text(simulated_text)

    # Compare each chain in the netlist with the chain file
    start = time.monotonic()
    faults = defaultdict(list)
    on_chains = set()
    for chain in chains:
        index = chain["chain"]
        listed = [(flop["instance"].replace("\\", ""), bool(flop["inverted"])) for flop in chain["flops"]]
        traced, out_parity, error = trace_chain(cells, loads, index)
        print(f"scan_flush: chain {index} on {chain['clock']}: {chain['length']} flops in the file, "
              f"{len(traced)} traced in the netlist{', which ' + error if error else ''}", flush=True)
        if chain["clock"] not in CHAIN_CLOCKS:
            faults[index].append(f"clock {chain['clock']} is not a shift clock")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            faults[index].append(f"ports {chain['scan_in']} and {chain['scan_out']} do not match the chain")
        if chain["length"] != len(listed):
            faults[index].append(f"length {chain['length']} in the file, but {len(listed)} flops listed")
        if error:
            faults[index].append(f"netlist chain {error}")
        if len(traced) != chain["length"]:
            faults[index].append(f"length {chain['length']} in the file, {len(traced)} in the netlist")
        for position, (listed_flop, traced_flop) in enumerate(zip(listed, traced)):
            if listed_flop != traced_flop:
                faults[index].append(f"flop {position} is {listed_flop[0]} (inverted {listed_flop[1]}) in the "
                                     f"file, {traced_flop[0]} (inverted {traced_flop[1]}) in the netlist")
                break
        if out_parity is not None and out_parity != bool(chain["scan_out_inverted"]):
            faults[index].append(f"scan_out inverted {chain['scan_out_inverted']} in the file, "
                                 f"{out_parity} in the netlist")
        for flop, _ in traced:
            on_chains.add(flop)
            source, inverted = clock_source(cells, drivers, flop)
            if source != chain["clock"] or inverted:
                faults[index].append(f"{flop} is clocked by the {'falling' if inverted else 'rising'} edge "
                                     f"of {source}, not by {chain['clock']}")
                break
    scan_flops = {cell for cell, (master, _, _, _) in cells.items() if master.startswith("SDF")}
    off_chains = sorted(scan_flops - on_chains)
    timings["trace"] = time.monotonic() - start
    print(f"scan_flush: {len(on_chains)} of {len(scan_flops)} scan flops found on the chains", flush=True)
    if off_chains:
        print(f"scan_flush: {len(off_chains)} scan flops are on no chain, first {off_chains[0]}", flush=True)

    # Shift in the pattern, a walking one, then the pattern again, for long enough that
    # the walking one leaves the longest chain and 16 or more bits follow it
    longest = max(chain["length"] for chain in chains)
    stream = list(SHIFT_PATTERN) + [0] * 16 + [1] + [0] * 16
    cycles = longest + len(stream) + 8
    stream += [SHIFT_PATTERN[index % len(SHIFT_PATTERN)] for index in range(cycles - len(stream))]
    with open(out / "stimulus.mem", "w") as file:
        for cycle in range(cycles):
            file.write(str(stream[cycle]) * BENCH_CHAINS + "\n")

    # Expect at scan_out, after n rising edges, the bit shifted in length cycles earlier,
    # complemented where the chain inverts
    with open(out / "expected.mem", "w") as file:
        for sample in range(cycles + 1):
            bits = []
            for chain in reversed(chains):
                shifted = sample - chain["length"]
                bits.append("x" if shifted < 0 else str(stream[shifted] ^ bool(chain["scan_out_inverted"])))
            file.write("".join(bits) + "\n")
    print(f"scan_flush: {cycles} shift cycles, pattern {''.join(map(str, SHIFT_PATTERN))}, "
          f"walking one shifted in at cycle {len(SHIFT_PATTERN) + 16}", flush=True)

    # Prepare the cell models. The memory holds nothing that scan shifts, so its copy drops
    # the specify block and the clearing of the whole array on an unknown address, which
    # would otherwise run on every shift cycle.
    try:
        models = cell_models(netlist_text, out / "models")
    except NetlistError as error:
        fail(str(error))
    macro_text = re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", MACRO_MODEL.read_text(), flags=re.S)
    macro_text, count = re.subn(r"corrupt_mem_on_X_p = 1", "corrupt_mem_on_X_p = 0", macro_text)
    if count != 1:
        fail(f"unexpected layout of {MACRO_MODEL}")
    macro_copy = out / "models" / MACRO_MODEL.name
    macro_copy.write_text(macro_text)
    models.append(macro_copy)
    missing = missing_models(cells, models)
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")
    print(f"scan_flush: {len(models)} model files, clock to output {CLOCK_TO_Q_NS} ns", flush=True)

    def run_step(step, command, log_path):
        print(f"scan_flush: {step}: {shown(command)}", flush=True)
        begin = time.monotonic()
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"{step} ran past {args.timeout} s")
        timings[step] = time.monotonic() - begin
        log_path.write_text(result.stdout + result.stderr)
        return result

    # Compile
    image = out / "sim.vvp"
    image.unlink(missing_ok=True)
    result = run_step("compile", ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", image, BENCH, simulated] + models,
                      out / "compile.log")
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    notices = [line for line in messages if any(known in line for known in KNOWN_NOTICES)]
    for line in messages:
        if line not in notices:
            print(f"  {line}")
    print(f"scan_flush: compile: {len(notices)} notices about unmodelled specify paths ignored", flush=True)
    if result.returncode != 0 or not image.is_file():
        fail("iverilog failed")

    # Simulate on one thread, passing the bench's progress lines on as they come
    command = ["vvp", "-n", image, f"+stimulus={out / 'stimulus.mem'}", f"+expected={out / 'expected.mem'}",
               f"+cycles={cycles}"]
    print(f"scan_flush: simulate: {shown(command)}", flush=True)
    start = time.monotonic()
    lines = []
    with open(out / "sim.log", "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        expired = threading.Event()
        watchdog = threading.Timer(args.timeout, lambda: (expired.set(), process.kill()))
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if (line.startswith("scan_flush:") and " result " not in line) or "error" in line.lower():
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
        watchdog.cancel()
    timings["simulate"] = time.monotonic() - start

    # Judge each chain on its structure and on the bits that came out
    results = {}
    for line in lines:
        match = re.match(r"scan_flush: result chain (\d+) first (-?\d+) checked (\d+) mismatches (\d+)", line)
        if match:
            results[int(match[1])] = tuple(int(value) for value in match.groups()[1:])
    failed = 0
    for chain in chains:
        index = chain["chain"]
        reasons = list(faults[index])
        first, checked, mismatches = results.get(index, (-1, 0, 0))
        if index not in results:
            reasons.append("no result from the simulation")
        elif first != chain["length"] or checked != cycles + 1 - chain["length"]:
            reasons.append(f"{checked} of {cycles + 1 - chain['length']} bits checked")
        if mismatches:
            reasons.append(f"{mismatches} of {checked} bits wrong at scan_out")
        failed += bool(reasons)
        print(f"scan_flush: {'FAIL' if reasons else 'PASS'} chain {index} {chain['clock']} "
              f"{chain['length']} flops, scan_out {'inverted' if chain['scan_out_inverted'] else 'true'}, "
              f"{checked} bits checked{': ' + '; '.join(reasons) if reasons else ''}", flush=True)
    print("scan_flush: times " + ", ".join(f"{step} {seconds:.1f} s" for step, seconds in timings.items()),
          flush=True)

    if expired.is_set():
        fail(f"simulate ran past {args.timeout} s")
    if process.returncode != 0:
        fail(f"vvp exited with {process.returncode}")
    if not any(line.startswith("scan_flush: done") for line in lines):
        fail("the bench did not finish")
    if failed or off_chains:
        fail(f"{failed} of {len(chains)} chains, {len(off_chains)} scan flops on no chain")
    print(f"scan_flush: PASS {len(chains)} chains, {len(on_chains)} flops", flush=True)


if __name__ == "__main__":
    main()
