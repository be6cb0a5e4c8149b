#!/usr/bin/env python3
# Lane skew report of fujara_sfn
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

TCL_SCRIPT = Path(__file__).with_name("lane_skew.tcl")
CORNERS = ("SS", "FF")
LANES = ("lane_data[0]", "lane_data[1]", "lane_frame")
TRANSITIONS = ("rise", "fall")
LANE_SKEW_LIMIT_PS = 60.0
LANE_TO_LANE_LIMIT_PS = 40.0
BIT_PS = 500.0

# A bit launched by the rising core_clk edge at 0 ps is centred by the rising
# fwd_clk edge, and the next bit, launched at 1000 ps, by the falling one.
PAIRINGS = ((0.0, "rise"), (1000.0, "fall"))

NUMBER = r"(-?\d+(?:\.\d+)?)"
FIGURE_LINES = (
    ("corner", re.compile(r"^corner (SS|FF)$")),
    ("divider", re.compile(r"^divider (\S+) fall " + NUMBER + "$")),
    ("fwd_clk", re.compile(r"^fwd_clk (rise|fall) " + NUMBER + "$")),
    ("launch", re.compile(r"^launch (\S+) (\S+) rise " + NUMBER + "$")),
    ("lane", re.compile(r"^lane (\S+) (rise|fall) " + NUMBER + "$")),
    ("end", re.compile(r"^end$")),
)

DEFINITIONS = """\
Every time is a nominal delay at the corner on the extracted parasitics, with
the SDC's timing derates removed, because on-chip variation is judged by the
sign-off timing checks. Each corner is loaded alone in its own openroad
session, so the latency of the generated clock fwd_clk is never mixed across
corners. Times are the late arrivals and are counted from the ideal core_clk
edge at the core_clk port, so they include the board driver that the SDC
models there. The kit's Liberty gives pin capacitance ranges, so the early
arrivals are a few percent shorter even without derates, and they are not
used.

A lane bit is launched by a rising core_clk edge at 0 ps or 1000 ps. The
fwd_clk edge that centres it is launched by the falling core_clk edge 500 ps
later, through the divider, and is nominally 500 ps after the data
transition at the pins. The skew of one lane is

    skew = data arrival - (fwd_clk arrival - 500 ps)

for each data transition against the fwd_clk edge that centres it. A
positive skew means the data is late, toward the setup side of the lane
window, and a negative skew that it is early, toward the hold side. The
figure judged for a lane is the row of largest magnitude. Lane to lane is
the latest minus the earliest data arrival over the three lanes and both
transitions at a corner.

Launch latency is the arrival of core_clk at the launch flop's clock pin,
and the divider latency that of the falling core_clk edge at the divider's
clock pin. The data delay runs from the launch flop's clock pin to the lane
pin, and the clock delay from the divider's clock pin to the fwd_clk pin.
"""


MODEL_CONDITION_NOTE = """\
The same arrivals, timed again from a run-time copy of the constraints
without set_driving_cell, because the hand-off models are written without
the board driver and the top level adds its own. fwd_clk stays a generated
clock in the copy. scripts/check_lane_model.py compares the models with
these figures. They are not judged, and the verdict above rests on the
figures with the board driver alone."""


class CannotRun(Exception):
    pass


def without_board_driver(sdc_text):
    """Return the constraints without the board driver, as the hand-off models are
    written, and the commands that were left out."""
    kept = []
    dropped = []
    for line in sdc_text.splitlines():
        if line.strip().startswith("set_driving_cell"):
            # Refuse a continued command, whose tail would be left behind
            if line.rstrip().endswith("\\"):
                raise CannotRun(f"cannot copy the constraints without '{line.strip()}', it continues on the next line")
            dropped.append(line.strip())
            continue
        kept.append(line)
    return "\n".join(kept) + "\n", dropped


def run_corner(corner, arguments, sdc, folder, label):
    figures_path = folder / f"{corner}.figures"
    log_path = folder / f"{corner}.log"
    folder.mkdir(parents=True, exist_ok=True)
    figures_path.unlink(missing_ok=True)
    environment = dict(os.environ, CORNER=corner, DB=str(arguments.db.resolve()), SPEF=str(arguments.spef.resolve()),
                       SDC=str(sdc.resolve()), OUTPUT=str(figures_path.resolve()),
                       PLATFORM_DIR=str(arguments.platform_dir))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(TCL_SCRIPT)]
    print(f"lane_skew: {label}: running openroad, log {log_path}", flush=True)
    start = time.monotonic()
    peak_rss_kb = 0
    problem = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            try:
                with open(f"/proc/{process.pid}/status") as proc_status:
                    for line in proc_status:
                        if line.startswith("VmRSS:"):
                            peak_rss_kb = max(peak_rss_kb, int(line.split()[1]))
            except OSError:
                pass
            if problem is None and time.monotonic() - start > arguments.timeout:
                problem = f"timed out after {arguments.timeout:g} s"
            if problem is None and peak_rss_kb > arguments.memory_limit_gb * 2**20:
                problem = f"exceeded {arguments.memory_limit_gb:g} GB of memory"
            if problem is not None:
                try:
                    os.killpg(process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
            time.sleep(0.5)
    elapsed = time.monotonic() - start
    peak_rss_kb = max(peak_rss_kb, usage.ru_maxrss)
    if problem is None and os.WIFSIGNALED(status):
        problem = f"openroad died on signal {os.WTERMSIG(status)}"
    elif problem is None and os.WEXITSTATUS(status) != 0:
        problem = f"openroad exited with status {os.WEXITSTATUS(status)}"
    if problem is None and not figures_path.exists():
        problem = "openroad wrote no figures"
    if problem is not None:
        errors = [line.rstrip() for line in open(log_path, errors="replace") if "Error" in line or "ERROR" in line]
        raise CannotRun(f"{label}: {problem}" + (": " + " | ".join(errors[-3:]) if errors else "")
                        + f" (log {log_path})")
    print(f"lane_skew: {label}: done in {elapsed:.0f} s, {peak_rss_kb / 2**20:.2f} GB peak", flush=True)
    figures = parse_figures(corner, figures_path)
    figures["run_time_s"] = elapsed
    figures["peak_memory_gb"] = peak_rss_kb / 2**20
    return figures


def parse_figures(corner, path):
    figures = {"fwd_clk": {}, "lanes": {lane: {} for lane in LANES}, "launch": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path} line {number}"
        if ended:
            raise CannotRun(f"{corner}: {where} follows the end line: '{line}'")
        for kind, pattern in FIGURE_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise CannotRun(f"{corner}: cannot parse {where}: '{line}'")
        fields = match.groups()
        if kind == "corner":
            if fields[0] != corner or "corner" in figures:
                raise CannotRun(f"{corner}: {where} names corner {fields[0]}")
            figures["corner"] = fields[0]
        elif kind == "divider":
            figures["divider"] = (fields[0], float(fields[1]))
        elif kind == "fwd_clk":
            figures["fwd_clk"][fields[0]] = float(fields[1])
        elif kind == "launch":
            if fields[0] not in LANES:
                raise CannotRun(f"{corner}: {where} names an unknown lane {fields[0]}")
            figures["launch"][fields[0]] = (fields[1], float(fields[2]))
        elif kind == "lane":
            if fields[0] not in LANES:
                raise CannotRun(f"{corner}: {where} names an unknown lane {fields[0]}")
            figures["lanes"][fields[0]][fields[1]] = float(fields[2])
        else:
            ended = True

    # Require every figure, so that a short file never passes
    missing = []
    if not ended:
        missing.append("end line")
    for name in ("corner", "divider"):
        if name not in figures:
            missing.append(name)
    missing += [f"fwd_clk {transition}" for transition in TRANSITIONS if transition not in figures["fwd_clk"]]
    missing += [f"launch {lane}" for lane in LANES if lane not in figures["launch"]]
    missing += [f"{lane} {transition}" for lane in LANES for transition in TRANSITIONS
                if transition not in figures["lanes"][lane]]
    if missing:
        raise CannotRun(f"{corner}: {path} lacks {', '.join(missing)}")
    return figures


def judge(figures):
    rows = []
    skews = {}
    for lane in LANES:
        worst = None
        for launch_ps, edge in PAIRINGS:
            clock_ps = launch_ps + BIT_PS + figures["fwd_clk"][edge]
            for transition in TRANSITIONS:
                data_ps = launch_ps + figures["lanes"][lane][transition]
                skew = round(data_ps - (clock_ps - BIT_PS), 2)
                passed = abs(skew) <= LANE_SKEW_LIMIT_PS
                rows.append((lane, launch_ps, transition, data_ps, edge, clock_ps, skew, passed))
                if worst is None or abs(skew) > abs(worst):
                    worst = skew
        skews[lane] = worst
    arrivals = [figures["lanes"][lane][transition] for lane in LANES for transition in TRANSITIONS]
    lane_to_lane = round(max(arrivals) - min(arrivals), 2)
    passed = (all(abs(skew) <= LANE_SKEW_LIMIT_PS for skew in skews.values())
              and lane_to_lane <= LANE_TO_LANE_LIMIT_PS)
    return {"rows": rows, "skews": skews, "lane_to_lane": lane_to_lane, "pass": passed}


def verdict(passed):
    return "PASS" if passed else "FAIL"


def corner_section(corner, figures, result):
    lines = [f"{corner} corner ({figures['run_time_s']:.0f} s, {figures['peak_memory_gb']:.2f} GB peak)", ""]
    lines.append(f"{'lane':<13} {'launch':>7} {'data':<5} {'at pin':>8}  {'fwd_clk':<8} {'at pin':>8} "
                 f"{'skew':>7}  result")
    for lane, launch_ps, transition, data_ps, edge, clock_ps, skew, passed in result["rows"]:
        lines.append(f"{lane:<13} {launch_ps:7.0f} {transition:<5} {data_ps:8.1f}  {edge:<8} {clock_ps:8.1f} "
                     f"{skew:7.1f}  {verdict(passed)}")
    lines.append("Times in ps after the rising core_clk edge at 0 ps, at the core_clk port.")
    lines.append("")

    divider_pin, divider_latency = figures["divider"]
    lines.append(f"{'path':<13} {'start pin':<42} {'latency':>8} {'delay':>13}")
    for lane in LANES:
        pin, latency = figures["launch"][lane]
        delays = "/".join(f"{figures['lanes'][lane][transition] - latency:.1f}" for transition in TRANSITIONS)
        lines.append(f"{lane:<13} {pin:<42} {latency:8.1f} {delays:>13}")
    delays = "/".join(f"{figures['fwd_clk'][transition] - divider_latency:.1f}" for transition in TRANSITIONS)
    lines.append(f"{'fwd_clk':<13} {divider_pin:<42} {divider_latency:8.1f} {delays:>13}")
    lines.append("Latencies and delays in ps, delays for the rising and the falling transition at the pin.")
    return lines


def model_condition_section(figures):
    lines = ["Models' condition, for the check of the hand-off models, not judged", "",
             MODEL_CONDITION_NOTE, ""]
    lines.append(f"{'pin':<13}" + "".join(f" {corner + ' ' + transition:>9}"
                                          for corner in CORNERS for transition in TRANSITIONS))
    for lane in LANES:
        lines.append(f"{lane:<13}" + "".join(f" {figures[corner]['lanes'][lane][transition]:9.1f}"
                                             for corner in CORNERS for transition in TRANSITIONS))
    lines.append(f"{'fwd_clk':<13}" + "".join(f" {figures[corner]['fwd_clk'][transition]:9.1f}"
                                              for corner in CORNERS for transition in TRANSITIONS))
    lines.append("Arrivals in ps at the pin after the core_clk edge that launches it, for the rising and the")
    lines.append("falling transition at the pin.")
    lines.append("Sessions: " + ", ".join(f"{corner} {figures[corner]['run_time_s']:.0f} s and "
                                         f"{figures[corner]['peak_memory_gb']:.2f} GB peak" for corner in CORNERS)
                 + ".")
    return lines


def arrivals(figures):
    return {
        "fwd_clk_ps": {transition: round(figures["fwd_clk"][transition], 2) for transition in TRANSITIONS},
        "lanes": {lane: {transition: round(figures["lanes"][lane][transition], 2)
                         for transition in TRANSITIONS} for lane in LANES},
    }


def summary_table(results):
    lines = [f"{'item':<22} {'SS':>8} {'FF':>8}  {'limit':<14} result"]
    for lane in LANES:
        figures = [results[corner]["skews"][lane] for corner in CORNERS]
        passed = all(abs(value) <= LANE_SKEW_LIMIT_PS for value in figures)
        lines.append(f"{lane + ' skew':<22} {figures[0]:8.1f} {figures[1]:8.1f}  "
                     f"{'+/-' + format(LANE_SKEW_LIMIT_PS, 'g') + ' ps':<14} {verdict(passed)}")
    figures = [results[corner]["lane_to_lane"] for corner in CORNERS]
    passed = all(value <= LANE_TO_LANE_LIMIT_PS for value in figures)
    lines.append(f"{'lane to lane':<22} {figures[0]:8.1f} {figures[1]:8.1f}  "
                 f"{'<= ' + format(LANE_TO_LANE_LIMIT_PS, 'g') + ' ps':<14} {verdict(passed)}")
    return lines


def header(arguments, status):
    return [f"Lane skew of fujara_sfn at the pins: {status}",
            f"Generated by scripts/lane_skew.py from run {arguments.run}, commit {arguments.commit}.",
            "",
            f"Database     {arguments.db}",
            f"Parasitics   {arguments.spef}",
            f"Constraints  {arguments.sdc}",
            f"Corners      {' and '.join(CORNERS)}, each in its own openroad session",
            f"Limits       each lane within +/-{LANE_SKEW_LIMIT_PS:g} ps of fwd_clk, "
            f"lane to lane at most {LANE_TO_LANE_LIMIT_PS:g} ps, at both corners"]


def main():
    parser = argparse.ArgumentParser(description="Each lane's skew to fwd_clk at the pins, at SS and FF")
    parser.add_argument("--db", type=Path, required=True, help="routed database")
    parser.add_argument("--spef", type=Path, required=True, help="extracted parasitics of the database")
    parser.add_argument("--sdc", type=Path, required=True, help="functional constraints")
    parser.add_argument("--platform-dir", type=Path, default=os.environ.get("PLATFORM_DIR"),
                        help="ASAP7 platform folder (default: $PLATFORM_DIR)")
    parser.add_argument("--out", type=Path, required=True, help="folder for lane_skew.txt and lane_skew.json")
    parser.add_argument("--run", required=True, help="name of the run that made the database")
    parser.add_argument("--commit", required=True, help="commit that the run was built from")
    parser.add_argument("--copy-to", type=Path, help="also write the readable report here")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--memory-limit-gb", type=float, default=8.0)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each corner")
    arguments = parser.parse_args()

    # Clear the last reports, so that a failed run leaves no stale verdict
    arguments.out.mkdir(parents=True, exist_ok=True)
    text_path = arguments.out / "lane_skew.txt"
    json_path = arguments.out / "lane_skew.json"
    text_path.unlink(missing_ok=True)
    json_path.unlink(missing_ok=True)

    # Measure each corner in a session of its own
    try:
        if shutil.which("openroad") is None:
            raise CannotRun("openroad is not on the PATH")
        if arguments.platform_dir is None or not (arguments.platform_dir / "lib" / "NLDM").is_dir():
            raise CannotRun(f"platform folder {arguments.platform_dir} has no lib/NLDM")
        for name in ("db", "spef", "sdc"):
            if not getattr(arguments, name).is_file():
                raise CannotRun(f"{name} file {getattr(arguments, name)} not found")
        figures = {corner: run_corner(corner, arguments, arguments.sdc, arguments.out / "lane_skew", corner)
                   for corner in CORNERS}

        # Time each corner again without the board driver, for the models' check
        model_sdc_text, dropped = without_board_driver(arguments.sdc.read_text())
        model_folder = arguments.out / "lane_skew" / "model_condition"
        model_folder.mkdir(parents=True, exist_ok=True)
        model_sdc = model_folder / arguments.sdc.name
        model_sdc.write_text(model_sdc_text)
        print(f"lane_skew: models' condition: {model_sdc} leaves out "
              + ("; ".join(dropped) if dropped else "nothing, the constraints set no driving cell"), flush=True)
        model_figures = {corner: run_corner(corner, arguments, model_sdc, model_folder,
                                            f"{corner} without the board driver") for corner in CORNERS}
    except CannotRun as error:
        print(f"lane_skew: cannot run: {error}", file=sys.stderr)
        text_path.write_text("\n".join(header(arguments, "CANNOT RUN") + ["", f"Cannot run: {error}", ""]))
        return 2

    # Judge, then write both reports
    results = {corner: judge(figures[corner]) for corner in CORNERS}
    passed = all(result["pass"] for result in results.values())
    lines = header(arguments, verdict(passed)) + [""] + summary_table(results) + [""]
    for corner in CORNERS:
        lines += corner_section(corner, figures[corner], results[corner]) + [""]
    lines.append(DEFINITIONS)
    lines += model_condition_section(model_figures) + [""]
    report = "\n".join(lines)
    print()
    print(report)
    text_path.write_text(report)

    summary = {
        "run": arguments.run,
        "commit": arguments.commit,
        "corners": {corner: {
            **arrivals(figures[corner]),
            "skew_ps": results[corner]["skews"],
            "lane_to_lane_ps": results[corner]["lane_to_lane"],
        } for corner in CORNERS},
        "model_condition": {
            "constraints": str(model_sdc),
            "left_out": dropped,
            "judged": False,
            "corners": {corner: arrivals(model_figures[corner]) for corner in CORNERS},
        },
        "pass": passed,
    }
    json_path.write_text(json.dumps(summary, indent=2) + "\n")
    if arguments.copy_to is not None:
        arguments.copy_to.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(text_path, arguments.copy_to)
        print(f"lane_skew: report copied to {arguments.copy_to}")
    print(f"lane_skew: {verdict(passed)}, reports in {text_path} and {json_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    # Report a crash as a run that could not be judged, never as a lane miss
    try:
        sys.exit(main())
    except Exception as error:
        print(f"lane_skew: cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
