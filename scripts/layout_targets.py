#!/usr/bin/env python3
# Layout targets of fujara_sfn
import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

TCL_SCRIPT = Path(__file__).with_name("layout_targets.tcl")
CORNERS = ("SS", "FF", "TT")
LANE_CORNERS = ("SS", "FF")
LANES = ("lane_data[0]", "lane_data[1]", "lane_frame")

# The specification's limits, and the floorplan's 52% utilization within 3
# points. A limit given on the command line may only tighten them.
LIMITS = {
    "core_clk_skew_ps": ("max", 80.0),
    "core_clk_insertion_ps": ("max", 350.0),
    "fwd_clk_arrival_ps": ("max", 420.0),
    "lane_skew_ps": ("max", 60.0),
    "lane_to_lane_ps": ("max", 40.0),
    "utilization_min_pct": ("min", 49.0),
    "utilization_max_pct": ("max", 55.0),
    "slvt_share_pct": ("max", 35.0),
}

DEFINITIONS = """\
All times are nominal delays at the corner on the extracted parasitics. The
SDC's timing derates are removed, because on-chip variation is judged by the
sign-off timing checks. Each corner is loaded alone in its own openroad
session, so the generated clock's latency is never mixed across corners.

core_clk latency is the arrival of the active core_clk edge at a register
clock pin, counted from the ideal edge at the core_clk port. It includes the
board driver that the SDC models at the port. Sinks are every flip-flop clock
pin and every fakeram7_2048x39 clock pin that core_clk reaches, and clock
gates are not sinks. Insertion is the latest latency, and skew is the latest
minus the earliest.

fwd_clk arrival is the arrival of each fwd_clk edge at its pin, counted from
the falling core_clk edge at the core_clk port that toggles the divider, so
the half period is already taken off. The figure is the later of the rising
and falling edge.

Lane skew compares each lane's data arrival at its pin, counted from the
rising core_clk edge at the core_clk port that launches it, with the fwd_clk
arrival above. Nominally the fwd_clk edge follows the data transition by
500 ps, and the skew is the deviation from that relation, taken as data
arrival minus fwd_clk arrival. A positive skew means the data is late (the
clock edge follows it by less than 500 ps), and a negative skew means it is
early. Every pairing of a rising or falling data transition with a rising or
falling fwd_clk edge is taken, and the figure is the extreme with the larger
magnitude. Lane to lane is the latest minus the earliest data arrival over
the three lanes and both transitions. Lanes are judged at SS and FF, and
shown for information at TT.

Utilization is the area of standard cells, taps and macros over the core
area, with fill left out. SLVT share is the count of cells whose master ends
in _SL over all standard cells, leaving out fill, taps, decaps and the
macros.
"""


def fail(message):
    print(f"layout_targets: {message}", file=sys.stderr)
    sys.exit(2)


def parse_limits(overrides):
    limits = {key: value for key, (_, value) in LIMITS.items()}
    for override in overrides:
        key, _, text = override.partition("=")
        if key not in LIMITS:
            fail(f"unknown limit {key}, expected one of {', '.join(LIMITS)}")
        try:
            value = float(text)
        except ValueError:
            fail(f"limit {key} needs a number, got '{text}'")
        kind, default = LIMITS[key]
        if (kind == "max" and value > default) or (kind == "min" and value < default):
            fail(f"limit {key}={value:g} would relax the specification's {default:g}")
        limits[key] = value
    return limits


def run_corner(corner, arguments, out_dir):
    json_path = out_dir / f"{corner}.json"
    log_path = out_dir / f"{corner}.log"
    json_path.unlink(missing_ok=True)
    environment = dict(os.environ, CORNER=corner, DB=str(arguments.db), SPEF=str(arguments.spef),
                       SDC=str(arguments.sdc), OUTPUT=str(json_path), PLATFORM_DIR=str(arguments.platform_dir))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(TCL_SCRIPT)]
    print(f"layout_targets: {corner}: running openroad, log {log_path}", flush=True)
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
            elapsed = time.monotonic() - start
            if problem is None and elapsed > arguments.timeout:
                problem = f"timed out after {arguments.timeout:g} s"
            if problem is None and arguments.memory_limit_gb and peak_rss_kb > arguments.memory_limit_gb * 2**20:
                problem = f"exceeded {arguments.memory_limit_gb:g} GB of memory"
            if problem is not None:
                try:
                    os.killpg(process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
            time.sleep(0.5)
    elapsed = time.monotonic() - start
    peak_rss_kb = max(peak_rss_kb, usage.ru_maxrss)
    result = {"run_time_s": round(elapsed, 1), "peak_memory_mb": round(peak_rss_kb / 1024)}
    if problem is None:
        if os.WIFSIGNALED(status):
            problem = f"openroad died on signal {os.WTERMSIG(status)}"
        elif os.WEXITSTATUS(status) != 0:
            problem = f"openroad exited with status {os.WEXITSTATUS(status)}"
    if problem is None and not json_path.exists():
        problem = "openroad wrote no figures"
    if problem is not None:
        errors = [line.rstrip() for line in open(log_path, errors="replace") if "Error" in line or "ERROR" in line]
        result["error"] = problem + (": " + " | ".join(errors[-3:]) if errors else "")
        print(f"layout_targets: {corner}: {result['error']}", flush=True)
        return result
    try:
        result["figures"] = json.loads(json_path.read_text())
    except ValueError as error:
        result["error"] = f"cannot parse {json_path}: {error}"
        return result
    print(f"layout_targets: {corner}: done in {elapsed:.0f} s, {peak_rss_kb / 2**20:.2f} GB peak", flush=True)
    return result


def derive(corner, figures):
    sinks = figures["core_clk_sinks"]
    if not sinks:
        raise KeyError("core_clk_sinks is empty")
    derived = {}
    for group in ("flops", "memories", "all"):
        members = [sink for sink in sinks if group == "all" or sink[1] == group]
        if not members:
            raise KeyError(f"no core_clk {group}")
        earliest = min(members, key=lambda sink: sink[3])
        latest = max(members, key=lambda sink: sink[3])
        derived[f"core_clk_{group}"] = {"count": len(members), "earliest_ps": earliest[3], "earliest_pin": earliest[0],
                                        "latest_ps": latest[3], "latest_pin": latest[0]}
    derived["core_clk_insertion_ps"] = derived["core_clk_all"]["latest_ps"]
    derived["core_clk_skew_ps"] = derived["core_clk_all"]["latest_ps"] - derived["core_clk_all"]["earliest_ps"]

    forwarded = figures["fwd_clk_ps"]
    clock_times = [forwarded["rise"], forwarded["fall"]]
    derived["fwd_clk_arrival_ps"] = max(clock_times)

    data_times = []
    for lane in LANES:
        arrivals = [figures["lanes_ps"][lane]["rise"], figures["lanes_ps"][lane]["fall"]]
        data_times += arrivals
        late = max(arrivals) - min(clock_times)
        early = min(arrivals) - max(clock_times)
        derived[f"lane_skew_ps {lane}"] = late if abs(late) >= abs(early) else early
        derived[f"lane_skew_range_ps {lane}"] = [early, late]
    derived["lane_to_lane_ps"] = max(data_times) - min(data_times)

    counts = figures["cell_counts"]
    areas = figures["cell_areas_um2"]
    placed_area = areas["cell"] + areas["slvt"] + areas["decap"] + areas["tap"] + areas["macro"]
    derived["utilization_pct"] = 100 * placed_area / figures["core_area_um2"]
    counted = counts["cell"] + counts["slvt"]
    derived["slvt_cells"] = counts["slvt"]
    derived["counted_cells"] = counted
    derived["excluded_cells"] = {kind: counts[kind] for kind in ("fill", "tap", "decap", "macro")}
    derived["slvt_share_pct"] = 100 * counts["slvt"] / counted
    return derived


def judge(results, limits):
    checks = []

    def check(target, corner, figure, limit, passed, unit="ps"):
        checks.append({"target": target, "corner": corner, "figure": figure, "unit": unit,
                       "limit": limit, "result": "PASS" if passed else "FAIL"})

    def missing(target, corner, limit, reason):
        checks.append({"target": target, "corner": corner, "figure": None, "unit": "",
                       "limit": limit, "result": "MISSING", "reason": reason})

    skew_limit = f"<= {limits['core_clk_skew_ps']:g}"
    insertion_limit = f"<= {limits['core_clk_insertion_ps']:g}"
    forwarded_limit = f"<= {limits['fwd_clk_arrival_ps']:g}"
    lane_limit = f"+/- {limits['lane_skew_ps']:g}"
    lane_to_lane_limit = f"<= {limits['lane_to_lane_ps']:g}"
    utilization_limit = f"{limits['utilization_min_pct']:g} to {limits['utilization_max_pct']:g}"
    share_limit = f"<= {limits['slvt_share_pct']:g}"

    for corner in CORNERS:
        judged = corner in LANE_CORNERS
        result = results.get(corner, {"error": "not run"})
        derived = result.get("derived")
        if derived is None:
            reason = result.get("error", "no figures")
            missing("core_clk skew", corner, skew_limit, reason)
            missing("core_clk insertion", corner, insertion_limit, reason)
            missing("fwd_clk arrival", corner, forwarded_limit, reason)
            if judged:
                for lane in LANES:
                    missing(f"{lane} skew", corner, lane_limit, reason)
                missing("lane to lane", corner, lane_to_lane_limit, reason)
            continue
        value = derived["core_clk_skew_ps"]
        check("core_clk skew", corner, value, skew_limit, value <= limits["core_clk_skew_ps"])
        value = derived["core_clk_insertion_ps"]
        check("core_clk insertion", corner, value, insertion_limit, value <= limits["core_clk_insertion_ps"])
        value = derived["fwd_clk_arrival_ps"]
        check("fwd_clk arrival", corner, value, forwarded_limit, value <= limits["fwd_clk_arrival_ps"])
        for lane in LANES:
            value = derived[f"lane_skew_ps {lane}"]
            if judged:
                check(f"{lane} skew", corner, value, lane_limit, abs(value) <= limits["lane_skew_ps"])
            else:
                checks.append({"target": f"{lane} skew", "corner": corner, "figure": value, "unit": "ps",
                               "limit": "not judged", "result": "info"})
        value = derived["lane_to_lane_ps"]
        if judged:
            check("lane to lane", corner, value, lane_to_lane_limit, value <= limits["lane_to_lane_ps"])
        else:
            checks.append({"target": "lane to lane", "corner": corner, "figure": value, "unit": "ps",
                           "limit": "not judged", "result": "info"})

    # Judge the corner-free figures once, and require every run to agree
    measured = [result["derived"] for result in results.values() if "derived" in result]
    if not measured:
        missing("utilization", "all", utilization_limit, "no corner was measured")
        missing("SLVT share", "all", share_limit, "no corner was measured")
        return checks
    utilization = measured[0]["utilization_pct"]
    share = measured[0]["slvt_share_pct"]
    agree = all(abs(item["utilization_pct"] - utilization) < 1e-6 and abs(item["slvt_share_pct"] - share) < 1e-6
                for item in measured)
    if not agree:
        utilization_limit += " (runs disagree)"
        share_limit += " (runs disagree)"
    check("utilization", "all", utilization, utilization_limit,
          agree and limits["utilization_min_pct"] <= utilization <= limits["utilization_max_pct"], "%")
    check("SLVT share", "all", share, share_limit, agree and share <= limits["slvt_share_pct"], "%")
    return checks


def format_table(checks):
    lines = [f"{'target':<20} {'corner':<6} {'figure':>12}  {'limit':<12} result"]
    for item in checks:
        figure = "-" if item["figure"] is None else f"{item['figure']:.1f} {item['unit']}"
        lines.append(f"{item['target']:<20} {item['corner']:<6} {figure:>12}  {item['limit']:<12} {item['result']}")
    return "\n".join(lines)


def format_details(results, corners):
    lines = []
    for corner in corners:
        result = results[corner]
        lines.append(f"{corner}: {result['run_time_s']:.0f} s, {result['peak_memory_mb']} MB peak")
        if "derived" not in result:
            lines.append(f"  {result.get('error', 'no figures')}")
            continue
        derived = result["derived"]
        for group in ("flops", "memories"):
            item = derived[f"core_clk_{group}"]
            lines.append(f"  core_clk {group:<8} {item['count']:5d} pins, {item['earliest_ps']:.1f} to "
                         f"{item['latest_ps']:.1f} ps ({item['earliest_pin']} to {item['latest_pin']})")
        forwarded = result["figures"]["fwd_clk_ps"]
        lines.append(f"  fwd_clk pin rising {forwarded['rise']:.1f} ps, falling {forwarded['fall']:.1f} ps")
        for lane in LANES:
            arrival = result["figures"]["lanes_ps"][lane]
            early, late = derived[f"lane_skew_range_ps {lane}"]
            lines.append(f"  {lane:<13} pin rising {arrival['rise']:.1f} ps, falling {arrival['fall']:.1f} ps, "
                         f"skew {early:.1f} to {late:.1f} ps")
        renamed = result["figures"].get("renamed_cells", [])
        if renamed:
            lines.append(f"  {len(renamed)} cells renamed for the SPEF reader, since they share a net's name: "
                         + " ".join(renamed))
    first = next((results[corner]["derived"] for corner in corners if "derived" in results[corner]), None)
    if first is not None:
        excluded = ", ".join(f"{count} {kind}" for kind, count in first["excluded_cells"].items())
        lines.append(f"cells: {first['slvt_cells']} SLVT of {first['counted_cells']} counted, "
                     f"left out {excluded}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Measure the layout targets of fujara_sfn, one corner a run.")
    parser.add_argument("--db", type=Path, required=True, help="routed database (5_2_detail.odb or 6_final.odb)")
    parser.add_argument("--spef", type=Path, required=True, help="extracted parasitics of that database")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/fujara_sfn_func.sdc"))
    parser.add_argument("--out", type=Path, default=Path("build/measure"), help="folder for logs and reports")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--platform-dir", type=Path, default=os.environ.get("PLATFORM_DIR") or None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds per corner")
    parser.add_argument("--memory-limit-gb", type=float, default=4, help="0 for none")
    parser.add_argument("--limit", action="append", default=[], metavar="KEY=VALUE",
                        help="tighten a limit: " + ", ".join(LIMITS))
    arguments = parser.parse_args()

    # Check the inputs before any run
    limits = parse_limits(arguments.limit)
    for corner in arguments.corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}, expected {' '.join(CORNERS)}")
    for corner in CORNERS:
        if corner not in arguments.corners:
            print(f"layout_targets: corner {corner} is not run, so its targets stay unmeasured and fail")
    if shutil.which("openroad") is None:
        fail("openroad is not on the PATH")
    if arguments.platform_dir is None or not (arguments.platform_dir / "lib" / "NLDM").is_dir():
        fail(f"platform folder {arguments.platform_dir} has no lib/NLDM (set PLATFORM_DIR or --platform-dir)")
    for name in ("db", "spef", "sdc"):
        path = getattr(arguments, name)
        if not path.is_file():
            fail(f"{name} file {path} not found")
        setattr(arguments, name, path.resolve())
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Run each corner in a session of its own
    results = {}
    for corner in arguments.corners:
        results[corner] = run_corner(corner, arguments, arguments.out)
        if "figures" in results[corner]:
            try:
                results[corner]["derived"] = derive(corner, results[corner]["figures"])
            except (KeyError, TypeError, IndexError, ZeroDivisionError) as error:
                results[corner]["error"] = f"figures incomplete: {error}"

    # Judge, print and write the reports
    checks = judge(results, limits)
    unmeasured = [corner for corner in CORNERS if corner not in arguments.corners]
    passed = all(item["result"] in ("PASS", "info") for item in checks)
    table = format_table(checks)
    details = format_details(results, arguments.corners)
    verdict = "PASS" if passed else "FAIL"
    print()
    print(table)
    print()
    print(details)
    print(f"\nlayout_targets: {verdict}")

    summary = {
        "result": verdict,
        "inputs": {"db": str(arguments.db), "spef": str(arguments.spef), "sdc": str(arguments.sdc)},
        "limits": limits,
        "unmeasured_corners": unmeasured,
        "checks": checks,
        "corners": {corner: {key: value for key, value in result.items() if key != "figures"}
                    for corner, result in results.items()},
    }
    (arguments.out / "layout_targets.json").write_text(json.dumps(summary, indent=2) + "\n")
    report = (f"Layout targets of fujara_sfn: {verdict}\n\n"
              f"Database {arguments.db}\nParasitics {arguments.spef}\nConstraints {arguments.sdc}\n"
              f"Corners run: {' '.join(arguments.corners)}"
              + (f", not run: {' '.join(unmeasured)}" if unmeasured else "") + "\n\n"
              f"{table}\n\n{details}\n\n{DEFINITIONS}")
    (arguments.out / "layout_targets.txt").write_text(report)
    print(f"layout_targets: reports in {arguments.out}/layout_targets.txt and layout_targets.json")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
