#!/usr/bin/env python3
# Late lane arc in a copy of a model
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Move the cell_rise and cell_fall values of one output arc.")
    parser.add_argument("model", type=Path, help="Liberty model, edited in place")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", default="rising_edge")
    parser.add_argument("--related-pin", default="core_clk")
    parser.add_argument("--shift-ps", type=float, required=True)
    arguments = parser.parse_args()
    text = arguments.model.read_text()

    # Find the pin and its one arc from the clock edge
    pin = re.search(r'^\s*pin\("%s"\) \{\n(.*?)^    \}\n' % re.escape(arguments.pin), text, re.M | re.S)
    if pin is None:
        print(f"shift_arc: no pin {arguments.pin} in {arguments.model}")
        return 1
    groups = [group for group in re.finditer(r"timing\(\) \{\n(.*?)\n      \}\n", pin.group(1), re.S)
              if f'related_pin : "{arguments.related_pin}";' in group.group(1)
              and f"timing_type : {arguments.timing_type};" in group.group(1)]
    if len(groups) != 1:
        print(f"shift_arc: {arguments.pin} has {len(groups)} {arguments.timing_type} arcs from "
              f"{arguments.related_pin}, expected 1")
        return 1
    start = pin.start(1) + groups[0].start(1)
    end = pin.start(1) + groups[0].end(1)
    arc = text[start:end]

    # Move both delay tables of the arc
    for table in ("cell_rise", "cell_fall"):
        match = re.search(r'(%s\(\w+\) \{\s*index_1\("[^"]+"\);\s*values\(")([^"]+)("\);)' % table, arc)
        if match is None:
            print(f"shift_arc: {arguments.pin} has no {table} table over the load")
            return 1
        values = [float(value) + arguments.shift_ps for value in match.group(2).split(",")]
        arc = arc[:match.start(2)] + ",".join(f"{value:.5f}" for value in values) + arc[match.end(2):]
        print(f"shift_arc: {arguments.pin} {arguments.timing_type} {table}: {len(values)} values "
              f"moved by {arguments.shift_ps:+g} ps")
    arguments.model.write_text(text[:start] + arc + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
