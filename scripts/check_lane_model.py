#!/usr/bin/env python3
# Lane timing of the Liberty models against the lane report
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "fujara_sfn"
LANES = ("lane_data[0]", "lane_data[1]", "lane_frame")
JUDGED_CORNERS = ("SS", "FF")
EDGES = ("rise", "fall")

# The model is written without the board driver on core_clk, which the lane
# report keeps, and its arcs are tables over the load that are read here at the
# SDC's load. On route-2 the two moved the lane-to-fwd_clk skew by up to 2.0 ps
# at SS and 0.2 ps at FF. A bound of 3 ps keeps a margin over that and is 5% of
# the specification's 60 ps window.
TOLERANCE_PS = 3.0


class CheckError(Exception):
    pass


def say(message):
    print(f"check_lane_model: {message}", flush=True)


def pin_body(text, pin):
    match = re.search(r'^\s*pin\("%s"\) \{\n(.*?)^    \}\n' % re.escape(pin), text, re.M | re.S)
    if match is None:
        raise CheckError(f"pin {pin} not found")
    return match.group(1)


def arc_delay(text, pin, edge_type, load_ff):
    """Delays of the arc from core_clk's given edge to the pin, rise and fall, at the load."""
    groups = re.findall(r"timing\(\) \{\n(.*?)\n      \}\n", pin_body(text, pin), re.S)
    chosen = [group for group in groups
              if 'related_pin : "core_clk";' in group and f"timing_type : {edge_type};" in group]
    if len(chosen) != 1:
        raise CheckError(f"{pin} has {len(chosen)} arcs from the {edge_type.replace('_', ' ')} of core_clk, expected 1")
    delays = {}
    for edge in EDGES:
        table = re.search(r"cell_%s\(\w+\) \{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\);" % edge, chosen[0])
        if table is None:
            raise CheckError(f"{pin}: no cell_{edge} table over the load")
        loads = [float(value) for value in table.group(1).split(",")]
        values = [float(value) for value in table.group(2).split(",")]
        if len(loads) != len(values) or len(loads) < 2:
            raise CheckError(f"{pin}: cell_{edge} has {len(loads)} loads and {len(values)} values")
        delays[edge] = interpolate(loads, values, load_ff)
    return delays


def interpolate(loads, values, load):
    index = 0
    while index < len(loads) - 2 and load > loads[index + 1]:
        index += 1
    share = (load - loads[index]) / (loads[index + 1] - loads[index])
    return values[index] + share * (values[index + 1] - values[index])


def report_times(report, corner):
    try:
        entry = report["corners"][corner]
        forwarded = {edge: float(entry["fwd_clk_ps"][edge]) for edge in EDGES}
        lanes = {lane: {edge: float(entry["lanes"][lane][edge]) for edge in EDGES} for lane in LANES}
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"lane report at {corner} lacks {error}")
    return forwarded, lanes


def main():
    parser = argparse.ArgumentParser(description="Compare the lane skew of the Liberty models with the lane report.")
    parser.add_argument("--handoff", type=Path, required=True, help="folder with the models")
    parser.add_argument("--lanes", type=Path, required=True, help="lane skew report (JSON)")
    parser.add_argument("--sdc", type=Path, default=ROOT / f"constraints/{DESIGN}_func.sdc",
                        help="functional constraints, for the load on the lane pins")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    arguments = parser.parse_args()

    # Read the load and the report
    load = re.search(r"^set_load ([\d.]+) \[all_outputs\]", arguments.sdc.read_text(), re.M)
    if load is None:
        raise CheckError(f"{arguments.sdc} sets no load on all outputs")
    load_ff = float(load.group(1))
    try:
        report = json.loads(arguments.lanes.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the lane report: {error}")
    corners = [corner for corner in ("SS", "TT", "FF") if corner in report.get("corners", {})]
    missing = [corner for corner in JUDGED_CORNERS if corner not in corners]
    if missing:
        raise CheckError(f"lane report has no {' '.join(missing)} corner")
    say(f"models in {arguments.handoff}, lane report {arguments.lanes}, load {load_ff:g} fF, "
        f"tolerance {arguments.tolerance_ps:g} ps")

    # Compare each lane edge with each fwd_clk edge
    rows = []
    worst = 0.0
    for corner in corners:
        model_path = arguments.handoff / f"{DESIGN}_{corner}.lib"
        if not model_path.is_file():
            raise CheckError(f"{model_path} not found")
        text = model_path.read_text()
        model_forwarded = arc_delay(text, "fwd_clk", "falling_edge", load_ff)
        report_forwarded, report_lanes = report_times(report, corner)
        for lane in LANES:
            model_lane = arc_delay(text, lane, "rising_edge", load_ff)
            for data_edge in EDGES:
                for clock_edge in EDGES:
                    model_skew = model_lane[data_edge] - model_forwarded[clock_edge]
                    report_skew = report_lanes[lane][data_edge] - report_forwarded[clock_edge]
                    difference = model_skew - report_skew
                    worst = max(worst, abs(difference))
                    rows.append((corner, lane, data_edge, clock_edge, model_lane[data_edge],
                                 report_lanes[lane][data_edge], model_skew, report_skew, difference))
        say(f"{corner}: fwd_clk {model_forwarded['rise']:.1f}/{model_forwarded['fall']:.1f} ps in the model, "
            f"{report_forwarded['rise']:.1f}/{report_forwarded['fall']:.1f} ps in the report (rise/fall)")

    print(f"{'corner':<7}{'lane':<14}{'data':<6}{'fwd_clk':<9}{'model':>9}{'report':>9}"
          f"{'skew model':>12}{'skew report':>13}{'difference':>12}")
    for corner, lane, data_edge, clock_edge, model_time, report_time, model_skew, report_skew, difference in rows:
        mark = "  over" if abs(difference) > arguments.tolerance_ps else ""
        print(f"{corner:<7}{lane:<14}{data_edge:<6}{clock_edge:<9}{model_time:>9.1f}{report_time:>9.1f}"
              f"{model_skew:>12.1f}{report_skew:>13.1f}{difference:>12.2f}{mark}")
    if worst > arguments.tolerance_ps:
        say(f"FAIL: the models' lane skew differs from the report by up to {worst:.2f} ps "
            f"(tolerance {arguments.tolerance_ps:g} ps)")
        return 1
    say(f"PASS: the models' lane skew is within {worst:.2f} ps of the report")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
