#!/usr/bin/env python3
# Lane trim of fujara_sfn: centre the lanes in their window against fwd_clk
#
# The lanes are timed at their pins against fwd_clk on both edges, and the
# window between output setup and output hold is about 11 ps wide over the
# corners, the derates and uncertainties taken off. Where the routed layout
# leaves a lane near one edge, this stage gives the cells of fwd_clk's path
# (the divider, its inverter, the delay buffer and the output buffer) slower
# threshold flavours of the same footprint, so that no wire changes. Each
# candidate is timed as sign-off times it: one corner a session, with the
# SDC's derates, on the layout's extracted parasitics. Each cell is timed
# alone at each slower flavour; the combinations are predicted from those
# effects, the best few are timed as they are, and the one with the highest
# worst lane slack over SS, TT and FF is written, with a report of every
# candidate. The layout stays as routed unless a candidate improves on it.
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
FLAVOURS = ("SL", "L", "R")
LANES = ("lane_data[0]", "lane_data[1]", "lane_frame")
FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(SL|L|R)$")
SLACK = re.compile(r"^lane_trim: slack (SS|TT|FF) (\S+) (setup|hold) (-?[0-9.]+)$")
PATH = re.compile(r"^lane_trim: path (\S+) (\S+)$")


def fail(message):
    print(f"lane_trim: FAIL {message}", flush=True)
    sys.exit(1)


def session(label, corner, swaps, arguments):
    """Time the lanes at one corner with the cells swapped; return the slacks and fwd_clk's path."""
    work = arguments.work / label / corner
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, CORNER=corner, WORK_DIR=str(work), SCRIPTS_DIR=str(ROOT / "scripts"),
                       DB=str(arguments.db), SPEF=str(arguments.spef), SDC=str(arguments.sdc),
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
            raise RuntimeError(f"{label} {corner}: timed out after {arguments.timeout} s, see {log_path}")
    if process.returncode != 0:
        raise RuntimeError(f"{label} {corner}: openroad exited with {process.returncode}, see {log_path}")
    slacks = {}
    path = []
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        match = SLACK.match(line)
        if match:
            slacks[(match.group(2), match.group(3))] = float(match.group(4))
        match = PATH.match(line)
        if match:
            path.append((match.group(1), match.group(2)))
    expected = {(lane, check) for lane in LANES for check in ("setup", "hold")}
    if set(slacks) != expected:
        raise RuntimeError(f"{label} {corner}: {len(expected - set(slacks))} lane slacks missing, see {log_path}")
    if not path:
        raise RuntimeError(f"{label} {corner}: fwd_clk's path was not traced, see {log_path}")
    return slacks, path


def evaluate(candidates, arguments):
    """Time every candidate at every corner, several sessions at a time."""
    jobs = [(label, corner, swaps) for label, swaps in candidates for corner in CORNERS]
    results = {}
    errors = []
    lock = threading.Lock()

    def work(job):
        label, corner, swaps = job
        try:
            result = session(label, corner, swaps, arguments)
        except RuntimeError as error:
            with lock:
                errors.append(str(error))
            return
        with lock:
            results[(label, corner)] = result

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
        corners = {}
        for corner in CORNERS:
            slacks = results[(label, corner)][0]
            corners[corner] = {"setup": min(slacks[(lane, "setup")] for lane in LANES),
                               "hold": min(slacks[(lane, "hold")] for lane in LANES)}
        worst = min(value for figures in corners.values() for value in figures.values())
        scored.append({"label": label, "swaps": dict(swaps), "corners": corners, "worst": worst,
                       "path": results[(label, CORNERS[0])][1]})
    return scored


def describe(entry):
    figures = ", ".join(f"{corner} setup {entry['corners'][corner]['setup']:+.2f} hold "
                        f"{entry['corners'][corner]['hold']:+.2f}" for corner in CORNERS)
    return f"{entry['label']}: worst {entry['worst']:+.2f} ps ({figures})"


def main():
    parser = argparse.ArgumentParser(description="Centre the lanes in their window by fwd_clk's path flavours")
    parser.add_argument("--db", type=Path, required=True, help="routed database")
    parser.add_argument("--spef", type=Path, required=True, help="its extracted parasitics")
    parser.add_argument("--sdc", type=Path, required=True, help="functional SDC")
    parser.add_argument("--platform-dir", type=Path, required=True)
    parser.add_argument("--out-db", type=Path, required=True, help="database to write with the chosen masters")
    parser.add_argument("--report", type=Path, required=True, help="report of every candidate")
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions' logs")
    parser.add_argument("--jobs", type=int, default=6, help="sessions side by side")
    parser.add_argument("--verify", type=int, default=3, help="predicted combinations to time")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per session")
    arguments = parser.parse_args()
    for path in (arguments.db, arguments.spef, arguments.sdc):
        if not path.is_file():
            fail(f"missing file {path}")

    # Time the layout as routed, then each cell of fwd_clk's path alone at
    # each slower flavour
    history = []
    base = evaluate([("as routed", {})], arguments)[0]
    history.append(base)
    print(f"lane_trim: {describe(base)}", flush=True)
    path = base["path"]
    options = {}
    for name, master in path:
        match = FLAVOUR.match(master)
        if not match:
            fail(f"{name} ({master}) on fwd_clk's path has no threshold flavour in its name")
        prefix, flavour = match.groups()
        options[name] = [prefix + slower for slower in FLAVOURS[FLAVOURS.index(flavour) + 1:]]
    singles = [(f"{name} to {master}", {name: master}) for name in options for master in options[name]]
    if not singles:
        fail("every cell of fwd_clk's path is already at its slowest flavour")
    scored = evaluate(singles, arguments)
    history += scored
    for entry in scored:
        print(f"lane_trim: {describe(entry)}", flush=True)

    # The changes are small, so their effects add up nearly: predict every
    # combination from the single ones, and time the best few as they are
    effect = {}
    for entry in scored:
        (name, master), = entry["swaps"].items()
        effect[(name, master)] = {(corner, check): entry["corners"][corner][check] - base["corners"][corner][check]
                                  for corner in CORNERS for check in ("setup", "hold")}
    combinations = [{}]
    for name in options:
        combinations = [dict(combination, **({name: master} if master else {}))
                        for combination in combinations for master in [None] + options[name]]
    predicted = []
    for combination in combinations[1:]:
        figures = {key: base["corners"][key[0]][key[1]] + sum(effect[item][key] for item in combination.items())
                   for key in effect[next(iter(effect))]}
        predicted.append((min(figures.values()), combination))
    predicted.sort(key=lambda item: -item[0])
    top = [(", ".join(f"{name} to {master}" for name, master in sorted(combination.items())), combination)
           for _, combination in predicted[:arguments.verify]
           if not any(entry["swaps"] == combination for entry in history)]
    for worst, combination in predicted[:arguments.verify]:
        print(f"lane_trim: predicted worst {worst:+.2f} ps for "
              f"{', '.join(f'{name} to {master}' for name, master in sorted(combination.items()))}", flush=True)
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
                     "# (ps) at each corner, one corner a session with the SDC's derates, for each candidate\n"
                     "# set of threshold flavours on fwd_clk's path\n")
        handle.write("path: " + ", ".join(f"{name} ({master})" for name, master in path) + "\n")
        for entry in history:
            handle.write(describe(entry) + "\n")
        handle.write("chosen: " + (", ".join(f"{name} to {master}" for name, master in sorted(best["swaps"].items()))
                                   or "no change") + "\n")
        handle.write(f"result: {describe(best)}\n")
    with open(arguments.report.with_suffix(".json"), "w") as handle:
        json.dump({"path": path, "history": history, "chosen": best["swaps"]}, handle, indent=1)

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
