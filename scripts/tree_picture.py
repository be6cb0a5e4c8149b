# Picture of the core_clk tree
import argparse
import subprocess
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Draw the core_clk tree of a database as a PNG")
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True, help="PNG file to write")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = args.width / die.dx()
height = round(die.dy() * scale)


def center(term):
    box = term.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Colour each net by the kind of cell that drives it
STYLES = [
    ("core_clk_root", "#ff3030", 3), ("core_clk_chain", "#ff3030", 3), ("core_clk_feed", "#ff8040", 2),
    ("core_clk_trunk", "#ffd000", 3), ("core_clk_pad", "#ffd000", 3), ("core_clk_node", "#ffd000", 3),
    ("core_clk_tap", "#ffa000", 1), ("core_clk_branch", "#ff40ff", 2), ("core_clk_group", "#ff40ff", 1),
    ("core_clk_end", "#ff40ff", 1), ("core_clk_gate", "#40e040", 1),
]

pixels = bytearray(args.width * height * 3)


def colour(text):
    return bytes(int(text[i:i + 2], 16) for i in (1, 3, 5))


def fill(x0, y0, x1, y1, rgb):
    for y in range(max(0, y0), min(height, y1 + 1)):
        for x in range(max(0, x0), min(args.width, x1 + 1)):
            pixels[(y * args.width + x) * 3:(y * args.width + x) * 3 + 3] = rgb


def pixel(x, y):
    return round((x - die.xMin()) * scale), round((die.yMax() - y) * scale)


def line(a, b, rgb, thickness):
    (x0, y0), (x1, y1) = pixel(*a), pixel(*b)
    half = thickness // 2
    fill(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, rgb)


# Draw the macros, then each driven clock net of core_clk as L-shaped lines
# from its driver to its loads, leaves first so that the trunk stays on top
for macro in block.getInsts():
    if macro.getMaster().isBlock():
        box = macro.getBBox()
        (x0, y1), (x1, y0) = pixel(box.xMin(), box.yMin()), pixel(box.xMax(), box.yMax())
        fill(x0, y0, x1, y1, colour("#34443a"))
drawn = 0
nets = []
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    driver = [t for t in net.getITerms() if t.isOutputSignal()]
    if not driver:
        continue
    name = driver[0].getInst().getName()
    master = driver[0].getInst().getMaster().getName()
    style = next((s for s in STYLES if name.startswith(s[0])), None)
    if style is None and master.startswith("ICG") and net.getName().startswith("core_clk"):
        style = ("gate", "#40e040", 1)
    if style is not None:
        nets.append((style[2], net, driver[0], style))
for _, net, driver, style in sorted(nets, key=lambda item: item[0]):
    start = center(driver)
    for term in net.getITerms():
        if term.isInputSignal():
            end = center(term)
            corner = (start[0], end[1])
            line(start, corner, colour(style[1]), round(style[2]))
            line(corner, end, colour(style[1]), round(style[2]))
            drawn += 1
if not drawn:
    sys.exit("tree_picture: no core_clk tree net found")

ppm = args.out.rsplit(".", 1)[0] + ".ppm"
with open(ppm, "wb") as handle:
    handle.write(f"P6 {args.width} {height} 255\n".encode())
    handle.write(pixels)
subprocess.run(["convert", ppm, args.out], check=True)
print(f"tree_picture: {drawn} connections drawn into {args.out}")
