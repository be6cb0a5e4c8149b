#!/usr/bin/env python3
# Lane trim of fujara_sfn: centre the lanes in their window against fwd_clk
#
# The lanes are timed at their pins against fwd_clk on both edges, and the
# window between output setup and output hold is about 11 ps wide over the
# corners, the derates and uncertainties taken off. In the shift mode they are
# plain core_clk outputs, whose hold the lane cluster's early leaf makes thin.
# Where the routed layout leaves a lane near one edge, this stage gives the
# cells of fwd_clk's path (the divider, its inverter, the delay buffer and the
# output buffer), and the lanes' output buffers, inverters and registers as
# three groups of three, slower threshold flavours of the same footprint, so
# that no wire changes. Each candidate is timed as sign-off times it: one
# corner and mode a session, with the SDC's derates, on the layout's extracted
# parasitics. Each cell or group is timed alone at each slower flavour; the
# combinations are predicted from those effects, the best few are timed as
# they are, and the one with the highest worst lane slack over SS, TT and FF in
# both modes is written, with a report of every candidate. The layout stays as
# routed unless a candidate improves on it.
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

FLOW = Path(__file__).resolve().parent
ROOT = FLOW.parent
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
FLAVOURS = ("SL", "L", "R")
LANES = ("lane_data[0]", "lane_data[1]", "lane_frame")
FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(SL|L|R)$")
SLACK = re.compile(r"^lane_trim: slack (SS|TT|FF) (\S+) (setup|hold) (-?[0-9.]+)$")
PATH = re.compile(r"^lane_trim: path (\S+) (\S+)$")
LANE_PATH = re.compile(r"^lane_trim: lane (\S+) (\d+) (\S+) (\S+)$")


def fail(message):
    print(f"lane_trim: FAIL {message}", flush=True)
    sys.exit(1)


def session(label, corner, mode, swaps, arguments):
    """Time the lanes at one corner and mode with the cells swapped; return the slacks, fwd_clk's
    path and the lanes' paths."""
    work = arguments.work / label / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    sdc = arguments.sdc if mode == "func" else arguments.shift_sdc
    environment = dict(os.environ, CORNER=corner, WORK_DIR=str(work), SCRIPTS_DIR=str(ROOT / "scripts"),
                       DB=str(arguments.db), SPEF=str(arguments.spef), SDC=str(sdc),
                       PLATFORM_DIR=str(arguments.platform_dir),
                       SWAPS=" ".join(f"{{{name}}} {master}" for name, master in sorted(swaps.items())))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(FLOW / "lane_trim.tcl")]
    log_path = work / "lane_trim.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise RuntimeError(f"{label} {mode} {corner}: timed out after {arguments.timeout} s, see {log_path}")
    if process.returncode != 0:
        raise RuntimeError(f"{label} {mode} {corner}: openroad exited with {process.returncode}, see {log_path}")
    slacks = {}
    path = []
    lanes = {}
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        match = SLACK.match(line)
        if match:
            slacks[(match.group(2), match.group(3))] = float(match.group(4))
        match = PATH.match(line)
        if match:
            path.append((match.group(1), match.group(2)))
        match = LANE_PATH.match(line)
        if match:
            lanes.setdefault(int(match.group(2)), {})[match.group(1)] = (match.group(3), match.group(4))
    expected = {(lane, check) for lane in LANES for check in ("setup", "hold")}
    if set(slacks) != expected:
        raise RuntimeError(f"{label} {mode} {corner}: {len(expected - set(slacks))} lane slacks missing, "
                           f"see {log_path}")
    if not path:
        raise RuntimeError(f"{label} {mode} {corner}: fwd_clk's path was not traced, see {log_path}")
    if not lanes or any(set(cells) != set(LANES) for cells in lanes.values()):
        raise RuntimeError(f"{label} {mode} {corner}: the lanes' paths were not traced, see {log_path}")
    return slacks, path, lanes


def evaluate(candidates, arguments):
    """Time every candidate at every corner, several sessions at a time."""
    jobs = [(label, corner, mode, swaps) for label, swaps in candidates for mode in MODES for corner in CORNERS]
    results = {}
    errors = []
    lock = threading.Lock()

    def work(job):
        label, corner, mode, swaps = job
        try:
            result = session(label, corner, mode, swaps, arguments)
        except RuntimeError as error:
            with lock:
                errors.append(str(error))
            return
        with lock:
            results[(label, mode, corner)] = result

    pending = list(jobs)
    running = []
    while pending or running:
        running = [thread for thread in running if thread.is_alive()]
        while pending and len(running) < arguments.jobs:
            thread = threading.Thread(target=work, args=(pending.pop(0),))
            thread.start()
            running.append(thread)
        time.sleep(0.5)
    if errors:
        fail("; ".join(errors))
    scored = []
    for label, swaps in candidates:
        figures = {}
        for mode in MODES:
            for corner in CORNERS:
                slacks = results[(label, mode, corner)][0]
                for check in ("setup", "hold"):
                    figures[f"{mode} {corner} {check}"] = min(slacks[(lane, check)] for lane in LANES)
        scored.append({"label": label, "swaps": dict(swaps), "figures": figures, "worst": min(figures.values()),
                       "path": results[(label, MODES[0], CORNERS[0])][1],
                       "lanes": results[(label, MODES[0], CORNERS[0])][2]})
    return scored


def describe(entry):
    figures = ", ".join(f"{corner} setup {entry['figures'][f'func {corner} setup']:+.2f} hold "
                        f"{entry['figures'][f'func {corner} hold']:+.2f}" for corner in CORNERS)
    shift = ", ".join(f"{corner} {entry['figures'][f'shift {corner} hold']:+.2f}" for corner in CORNERS)
    return f"{entry['label']}: worst {entry['worst']:+.2f} ps (func {figures}; shift hold {shift})"


def main():
    parser = argparse.ArgumentParser(description="Centre the lanes in their window by fwd_clk's path flavours")
    parser.add_argument("--db", type=Path, required=True, help="routed database")
    parser.add_argument("--spef", type=Path, required=True, help="its extracted parasitics")
    parser.add_argument("--sdc", type=Path, required=True, help="functional SDC")
    parser.add_argument("--shift-sdc", type=Path, required=True, help="shift mode SDC")
    parser.add_argument("--platform-dir", type=Path, required=True)
    parser.add_argument("--out-db", type=Path, required=True, help="database to write with the chosen masters")
    parser.add_argument("--report", type=Path, required=True, help="report of every candidate")
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions' logs")
    parser.add_argument("--jobs", type=int, default=6, help="sessions side by side")
    parser.add_argument("--verify", type=int, default=3, help="predicted combinations to time")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per session")
    arguments = parser.parse_args()
    for path in (arguments.db, arguments.spef, arguments.sdc, arguments.shift_sdc):
        if not path.is_file():
            fail(f"missing file {path}")

    # Time the layout as routed, then each cell of fwd_clk's path and each
    # group of the lanes' cells alone at each slower flavour
    history = []
    base = evaluate([("as routed", {})], arguments)[0]
    history.append(base)
    print(f"lane_trim: {describe(base)}", flush=True)
    path = base["path"]
    # An option is a cell of fwd_clk's path, or the three lanes' cells at one
    # place on their paths, which keep one master so that the lanes stay alike
    options = {}
    members = {}
    for name, master in path:
        match = FLAVOUR.match(master)
        if not match:
            fail(f"{name} ({master}) on fwd_clk's path has no threshold flavour in its name")
        prefix, flavour = match.groups()
        options[name] = [(prefix, slower) for slower in FLAVOURS[FLAVOURS.index(flavour) + 1:]]
        members[name] = [name]
    for position, cells in sorted(base["lanes"].items()):
        masters = {master for _, master in cells.values()}
        group = f"lane cells at {position}"
        if len(masters) != 1:
            print(f"lane_trim: {group} have the masters {', '.join(sorted(masters))}, left as they are", flush=True)
            continue
        match = FLAVOUR.match(masters.pop())
        if not match:
            continue
        prefix, flavour = match.groups()
        options[group] = [(prefix, slower) for slower in FLAVOURS[FLAVOURS.index(flavour) + 1:]]
        members[group] = [cells[lane][0] for lane in LANES]
        print(f"lane_trim: {group}: {', '.join(members[group])} ({prefix}{flavour})", flush=True)

    def swaps_of(choice):
        return {name: prefix + flavour for option, (prefix, flavour) in choice.items() for name in members[option]}

    def label_of(choice):
        return ", ".join(f"{option} to {prefix}{flavour}" for option, (prefix, flavour) in sorted(choice.items()))

    singles = [({option: value}) for option in options for value in options[option]]
    if not singles:
        fail("every cell of fwd_clk's path and of the lanes is already at its slowest flavour")
    singles = [(label_of(choice), swaps_of(choice), choice) for choice in singles]
    scored = evaluate([(label, swaps) for label, swaps, _ in singles], arguments)
    history += scored
    for entry in scored:
        print(f"lane_trim: {describe(entry)}", flush=True)

    # The changes are small, so their effects add up nearly: predict every
    # combination from the single ones, and time the best few as they are
    effect = {}
    for entry, (_, _, choice) in zip(scored, singles):
        (option, value), = choice.items()
        effect[(option, value)] = {key: entry["figures"][key] - base["figures"][key] for key in base["figures"]}
    combinations = [{}]
    for option in options:
        combinations = [dict(combination, **({option: value} if value else {}))
                        for combination in combinations for value in [None] + options[option]]
    predicted = []
    for combination in combinations[1:]:
        figures = {key: base["figures"][key] + sum(effect[item][key] for item in combination.items())
                   for key in base["figures"]}
        predicted.append((min(figures.values()), label_of(combination), combination))
    predicted.sort(key=lambda item: (-item[0], item[1]))
    top = [(label, swaps_of(combination)) for _, label, combination in predicted[:arguments.verify]
           if not any(entry["swaps"] == swaps_of(combination) for entry in history)]
    for worst, label, _ in predicted[:arguments.verify]:
        print(f"lane_trim: predicted worst {worst:+.2f} ps for {label}", flush=True)
    if top:
        scored = evaluate(top, arguments)
        history += scored
        for entry in scored:
            print(f"lane_trim: {describe(entry)}", flush=True)
    best = max(history, key=lambda entry: entry["worst"])
    if best["worst"] <= base["worst"] + 0.1:
        best = base

    print(f"lane_trim: chosen {describe(best)}", flush=True)
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("# Lane trim, written by flow/lane_trim.py: the worst lane output setup and hold slack\n"
                     "# (ps) at each corner in the functional mode and the hold in the shift mode, one corner\n"
                     "# and mode a session with the SDC's derates, for each candidate set of threshold\n"
                     "# flavours on fwd_clk's path and the lanes' cells\n")
        handle.write("path: " + ", ".join(f"{name} ({master})" for name, master in path) + "\n")
        for position, cells in sorted(base["lanes"].items()):
            handle.write(f"lane cells at {position}: " + ", ".join(f"{cells[lane][0]} ({cells[lane][1]})"
                                                                  for lane in LANES) + "\n")
        for entry in history:
            handle.write(describe(entry) + "\n")
        handle.write("chosen: " + (", ".join(f"{name} to {master}" for name, master in sorted(best["swaps"].items()))
                                   or "no change") + "\n")
        handle.write(f"result: {describe(best)}\n")
    with open(arguments.report.with_suffix(".json"), "w") as handle:
        json.dump({"path": path, "lanes": {str(key): value for key, value in base["lanes"].items()},
                   "history": [{key: value for key, value in entry.items() if key != "lanes"} for entry in history],
                   "chosen": best["swaps"]}, handle, indent=1)

    # Write the database with the chosen masters; the cells keep their place
    # and their wires, since each flavour has the same footprint and pins
    swaps = " ".join(f"{{{name}}} {master}" for name, master in sorted(best["swaps"].items()))
    script = arguments.work / "apply.tcl"
    script.write_text(
        f"read_db {arguments.db}\n"
        "set block [ord::get_db_block]\n"
        f"foreach {{name master_name}} {{{swaps}}} {{\n"
        "  set inst [$block findInst $name]\n"
        "  set master [[ord::get_db] findMaster $master_name]\n"
        "  if {$inst eq \"NULL\" || $master eq \"NULL\"} { error \"lane_trim: cannot find $name or $master_name\" }\n"
        "  set touched [$inst isDoNotTouch]\n"
        "  $inst setDoNotTouch 0\n"
        "  if {![$inst swapMaster $master]} { error \"lane_trim: $name does not take $master_name\" }\n"
        "  $inst setDoNotTouch $touched\n"
        "  puts \"lane_trim: $name now $master_name\"\n"
        "}\n"
        f"write_db {arguments.out_db}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True)
    (arguments.work / "apply.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not arguments.out_db.is_file():
        fail(f"writing {arguments.out_db} failed, see {arguments.work / 'apply.log'}")
    print(f"lane_trim: wrote {arguments.out_db}", flush=True)


if __name__ == "__main__":
    main()
