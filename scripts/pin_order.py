# Pin order view
import argparse
import os
import sys

import odb

BUS_WIDTH = 256
IFFT_GROUPS = [
    ("ifft_channel", 2),
    ("ifft_data", 32),
    ("ifft_ready", 4),
    ("ifft_superframe_idx", 4),
    ("ifft_superframe_start", 0),
    ("ifft_symbol_start", 0),
    ("ifft_valid", 0),
]
IFFT_ORDER = [f"{name}[{bit}]" if width else name
              for name, width in IFFT_GROUPS for bit in range(max(width, 1))]
LANE_ORDER = ["lane_data[0]", "lane_data[1]", "fwd_clk", "lane_frame"]
EDGES = [
    ("north", "west to east"),
    ("east", "south to north"),
    ("south", "west to east"),
    ("west", "south to north"),
]

parser = argparse.ArgumentParser(description="Write the pin order of the block and check the bus, IFFT and lane order")
parser.add_argument("--db", required=True, help="OpenDB database of the block")
parser.add_argument("--run", required=True, help="name of the run that built the database")
parser.add_argument("--commit", required=True, help="commit that the database was built from")
parser.add_argument("--out", required=True, help="text file to write")
arguments = parser.parse_args()

results = []


def report(rule, ok, detail):
    print(f"pin_order: {rule:<14} {'pass' if ok else 'FAIL'}  {detail}")
    results.append((rule, ok, detail))


# Read the database
if not os.path.isfile(arguments.db):
    sys.exit(f"pin_order: FAIL, no database {arguments.db}")
print(f"pin_order: reading {arguments.db}")
db = odb.read_db(odb.dbDatabase.create(), arguments.db)
if db is None or db.getChip() is None or db.getChip().getBlock() is None:
    sys.exit(f"pin_order: FAIL, cannot read a block from {arguments.db}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def microns(value):
    return value / dbu


# Collect every pin shape and its edge
pins = {}
supplies = []
shape_errors = []
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        supplies.append((name, bterm.getIoType(), boxes))
        continue
    if len(boxes) != 1:
        shape_errors.append(f"{name} has {len(boxes)} shapes")
        continue
    box = boxes[0]
    if box.xMin() == die.xMin():
        edge = "west"
    elif box.xMax() == die.xMax():
        edge = "east"
    elif box.yMin() == die.yMin():
        edge = "south"
    elif box.yMax() == die.yMax():
        edge = "north"
    else:
        shape_errors.append(f"{name} is not on a die edge")
        continue
    pins[name] = {
        "edge": edge,
        "direction": bterm.getIoType().lower(),
        "layer": box.getTechLayer().getName(),
        "x": (box.xMin() + box.xMax()) / 2,
        "y": (box.yMin() + box.yMax()) / 2,
        "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
    }
print(f"pin_order: {len(pins)} signal pins, {len(supplies)} supply ports")

# Order each edge along its length
ordered = {}
for edge, _ in EDGES:
    along = "x" if edge in ("north", "south") else "y"
    ordered[edge] = sorted((name for name, pin in pins.items() if pin["edge"] == edge),
                           key=lambda name: (pins[name][along], name))

# Check that every port has one pin shape on an edge, and that no two pins on
# an edge overlap
report("shapes", not shape_errors, "; ".join(shape_errors[:4]) or "one shape each, all on a die edge")
overlaps = []
for edge, names in ordered.items():
    low, high = (0, 2) if edge in ("north", "south") else (1, 3)
    for first, second in zip(names, names[1:]):
        if pins[second]["box"][low] < pins[first]["box"][high]:
            overlaps.append(f"{first} and {second}")
report("overlaps", not overlaps, "; ".join(overlaps[:4]) or "no two pins overlap on an edge")

# Check the bus: bit i at one height on both edges, bit 0 lowest, valid on top
bus_errors = []
heights = []
for bit in [f"_data[{index}]" for index in range(BUS_WIDTH)] + ["_valid"]:
    west, east = pins.get("fb_in" + bit), pins.get("fb_out" + bit)
    if west is None or east is None:
        bus_errors.append(f"fb_in{bit} or fb_out{bit} missing")
        continue
    if west["edge"] != "west" or east["edge"] != "east":
        bus_errors.append(f"fb_in{bit} on {west['edge']}, fb_out{bit} on {east['edge']}")
    if west["y"] != east["y"]:
        bus_errors.append(f"fb_in{bit} at {microns(west['y']):.3f} um, fb_out{bit} at {microns(east['y']):.3f} um")
    heights.append((bit, west["y"]))
for (lower, lower_y), (upper, upper_y) in zip(heights, heights[1:]):
    if upper_y <= lower_y:
        bus_errors.append(f"fb_in{upper} at {microns(upper_y):.3f} um is not above fb_in{lower} at {microns(lower_y):.3f} um")
report("bus", not bus_errors, "; ".join(bus_errors[:4])
       or f"{BUS_WIDTH} bits and valid at equal heights on both edges, bit 0 lowest, valid on top")

# Check the IFFT order on the west edge, south to north
ifft = [name for name in ordered["west"] if name.startswith("ifft_")]
mismatch = next((index for index, (seen, wanted) in enumerate(zip(ifft, IFFT_ORDER)) if seen != wanted), None)
if mismatch is None and len(ifft) != len(IFFT_ORDER):
    mismatch = min(len(ifft), len(IFFT_ORDER))
detail = f"{len(ifft)} pins in order, ifft_channel[0] lowest"
if mismatch is not None:
    seen = ifft[mismatch] if mismatch < len(ifft) else "nothing"
    wanted = IFFT_ORDER[mismatch] if mismatch < len(IFFT_ORDER) else "nothing"
    detail = f"position {mismatch} holds {seen}, expected {wanted}"
report("ifft", mismatch is None, detail)

# Check the lane group on the south edge, west to east
south = ordered["south"]
report("lanes", south == LANE_ORDER, f"{', '.join(south)} from west to east")

failures = [rule for rule, ok, _ in results if not ok]
if failures:
    sys.exit(f"pin_order: FAIL ({', '.join(failures)}), {arguments.out} not written")


# Write the view
def row(index, name):
    pin = pins[name]
    x0, y0, x1, y1 = (microns(value) for value in pin["box"])
    return (f"{index:>4}  {name:<26} {pin['direction']:<7} {pin['layer']:<5} "
            f"{microns(pin['x']):>9.3f} {microns(pin['y']):>9.3f}   "
            f"{x0:>9.3f} {y0:>9.3f} {x1:>9.3f} {y1:>9.3f}")


header = f"{'#':>4}  {'pin':<26} {'dir':<7} {'layer':<5} {'x':>9} {'y':>9}   {'x0':>9} {'y0':>9} {'x1':>9} {'y1':>9}"
lines = [
    f"Pin order of {block.getName()}",
    f"Generated by scripts/pin_order.py from {arguments.db} (run {arguments.run}, commit {arguments.commit}).",
    "Do not edit. Run make pin-order to write it again.",
    "",
    f"Die {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um. Coordinates are in um from the die's lower left corner:",
    "the pin's center (x, y) and its shape (x0 y0 x1 y1).",
]
for edge, direction in EDGES:
    names = ordered[edge]
    lines += ["", f"{edge}: {len(names)} pins, {direction}", header]
    lines += [row(index, name) for index, name in enumerate(names)]

lines += ["", f"supply: {len(supplies)} ports, straps inside the outline",
          f"{'port':<8} {'dir':<7} {'layer':<5} {'straps':>6}   x of each strap's center"]
for name, direction, boxes in sorted(supplies):
    layers = sorted({box.getTechLayer().getName() for box in boxes})
    centers = sorted(microns((box.xMin() + box.xMax()) / 2) for box in boxes)
    lines.append(f"{name:<8} {direction.lower():<7} {'/'.join(layers):<5} {len(boxes):>6}   "
                 + " ".join(f"{x:.3f}" for x in centers))

lines += ["", "checks"]
lines += [f"pass  {rule}: {detail}" for rule, _, detail in results]
lines.append("IFFT order from south to north: " + ", ".join(name for name, _ in IFFT_GROUPS))

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"pin_order: wrote {arguments.out}")
