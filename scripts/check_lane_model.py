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

# Both sides are timed without the board driver on core_clk. What is left is
# the model writer's own delay calculation, whose arcs run 3 to 8 ps later
# than the report's, and its table over the load, read here at the SDC's load.
# On release-1.0 the skews differ by up to 1.81 ps at SS and 0.60 ps at FF. A
# bound of 3 ps keeps a margin over that and is 5% of the specification's 60 ps
# window.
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
        try:
            loads = [float(value) for value in table.group(1).split(",")]
            values = [float(value) for value in table.group(2).split(",")]
        except ValueError as error:
            raise CheckError(f"{pin}: cannot parse the cell_{edge} table: {error}")
        if len(loads) != len(values) or len(loads) < 2:
            raise CheckError(f"{pin}: cell_{edge} has {len(loads)} loads and {len(values)} values")
        if any(later <= earlier for earlier, later in zip(loads, loads[1:])):
            raise CheckError(f"{pin}: the loads of cell_{edge} do not ascend")
        delays[edge] = interpolate(loads, values, load_ff)
    return delays


def interpolate(loads, values, load):
    index = 0
    while index < len(loads) - 2 and load > loads[index + 1]:
        index += 1
    share = (load - loads[index]) / (loads[index + 1] - loads[index])
    return values[index] + share * (values[index + 1] - values[index])


def report_times(corners, corner, section):
    try:
        entry = corners[corner]
        forwarded = {edge: float(entry["fwd_clk_ps"][edge]) for edge in EDGES}
        lanes = {lane: {edge: float(entry["lanes"][lane][edge]) for edge in EDGES} for lane in LANES}
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{section} at {corner} lacks {error}")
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
    judged = report.get("corners") if isinstance(report, dict) else None
    if not isinstance(judged, dict):
        raise CheckError(f"{arguments.lanes} has no judged corners")

    # Compare with the lane report's figures under the models' own condition,
    # without the board driver, because the models' arcs have no input
    # transition axis at which to read them for the driver's transition. The top
    # puts its own driver ahead of the core_clk pin, so this is also what it sees
    # of the block.
    condition = report.get("model_condition")
    if not isinstance(condition, dict) or not isinstance(condition.get("corners"), dict):
        raise CheckError(f"{arguments.lanes} has no figures under the models' condition (model_condition)")
    corners = [corner for corner in ("SS", "TT", "FF") if corner in judged]
    missing = [corner for corner in JUDGED_CORNERS if corner not in corners]
    if missing:
        raise CheckError(f"lane report has no {' '.join(missing)} corner")
    missing = [corner for corner in corners if corner not in condition["corners"]]
    if missing:
        raise CheckError(f"lane report has no {' '.join(missing)} corner under the models' condition")
    say(f"models in {arguments.handoff}, lane report {arguments.lanes}, load {load_ff:g} fF, "
        f"tolerance {arguments.tolerance_ps:g} ps")
    say(f"models' condition: {condition.get('constraints', 'unnamed constraints')}, left out: "
        + ("; ".join(condition.get("left_out", [])) or "nothing"))

    # Compare each lane edge with each fwd_clk edge
    rows = []
    worst = {}
    for corner in corners:
        model_path = arguments.handoff / f"{DESIGN}_{corner}.lib"
        if not model_path.is_file():
            raise CheckError(f"{model_path} not found")
        text = model_path.read_text()
        model_forwarded = arc_delay(text, "fwd_clk", "falling_edge", load_ff)
        report_forwarded, report_lanes = report_times(condition["corners"], corner, "models' condition")
        judged_forwarded, judged_lanes = report_times(judged, corner, "lane report")
        worst[corner] = 0.0
        for lane in LANES:
            model_lane = arc_delay(text, lane, "rising_edge", load_ff)
            for data_edge in EDGES:
                for clock_edge in EDGES:
                    model_skew = model_lane[data_edge] - model_forwarded[clock_edge]
                    report_skew = report_lanes[lane][data_edge] - report_forwarded[clock_edge]
                    judged_skew = judged_lanes[lane][data_edge] - judged_forwarded[clock_edge]
                    difference = model_skew - report_skew
                    worst[corner] = max(worst[corner], abs(difference))
                    rows.append((corner, lane, data_edge, clock_edge, model_lane[data_edge],
                                 report_lanes[lane][data_edge], model_skew, report_skew, difference,
                                 judged_skew - report_skew))
        say(f"{corner}: fwd_clk {model_forwarded['rise']:.1f}/{model_forwarded['fall']:.1f} ps in the model, "
            f"{report_forwarded['rise']:.1f}/{report_forwarded['fall']:.1f} ps in the report without the board "
            f"driver, {judged_forwarded['rise']:.1f}/{judged_forwarded['fall']:.1f} ps with it (rise/fall)")

    # List every row; the driver's share is for information and is not judged
    print(f"{'corner':<7}{'lane':<14}{'data':<6}{'fwd_clk':<9}{'model':>9}{'report':>9}"
          f"{'skew model':>12}{'skew report':>13}{'difference':>12}{'driver':>9}")
    for corner, lane, data_edge, clock_edge, model_time, report_time, model_skew, report_skew, difference, \
            driver in rows:
        mark = "  over" if abs(difference) > arguments.tolerance_ps else ""
        print(f"{corner:<7}{lane:<14}{data_edge:<6}{clock_edge:<9}{model_time:>9.1f}{report_time:>9.1f}"
              f"{model_skew:>12.1f}{report_skew:>13.1f}{difference:>12.2f}{driver:>9.2f}{mark}")
    print("Report times and skews without the board driver, as the models are written. The driver column is")
    print("the lane report's judged skew minus the skew without the board driver.")
    for corner in corners:
        shares = [row[9] for row in rows if row[0] == corner]
        say(f"{corner}: worst difference {worst[corner]:.2f} ps; the board driver moves the report's skew by "
            f"{min(shares):+.2f} to {max(shares):+.2f} ps")
    largest = max(worst.values())
    if largest > arguments.tolerance_ps:
        say(f"FAIL: the models' lane skew differs from the report by up to {largest:.2f} ps "
            f"(tolerance {arguments.tolerance_ps:g} ps)")
        return 1
    say(f"PASS: the models' lane skew is within {largest:.2f} ps of the report")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, UnicodeDecodeError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
