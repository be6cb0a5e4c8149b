# Floorplan of fujara_sfn
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
platform = env["PLATFORM_DIR"]
out = env["OUT"]
reports = os.path.join(out, "reports")


def setting(name):
    return float(env[name])


# Read the kit and the netlist
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
tech.readLef(f"{platform}/lef/fakeram7_2048x39.lef")

design = Design(tech)
design.readVerilog(f"{out}/1_synth.v")
design.link(env["DESIGN"])
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(value, grid, origin=0, up=True):
    steps = (value - origin) / grid
    return origin + grid * (math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9))


print("floorplan: swapping flip-flops for scan flip-flops")

# Swap each plain flip-flop for its scan twin, with SE on scan_en. The chains
# are stitched after placement, so SI stays open here.
scan_enable = block.findNet("scan_en")
if scan_enable is None:
    sys.exit("floorplan: no net scan_en")

swapped = 0
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)", inst.getMaster().getName())
    if not match:
        continue
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
    odb.dbInst.destroy(inst)
    scan_flop = odb.dbInst.create(block, master, name)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

# Tie every clock gate's test enable to scan_en
gates = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("ICG"):
        continue
    test_enable = inst.findITerm("SE")
    if test_enable.getNet() != scan_enable:
        test_enable.disconnect()
        test_enable.connect(scan_enable)
    gates += 1

# Remove tie cells left without a load
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIE"):
        outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
        net = outputs[0].getNet() if outputs else None
        if net is None or len([term for term in net.getITerms() if term.isInputSignal()]) + len(net.getBTerms()) == 0:
            odb.dbInst.destroy(inst)
            if net is not None:
                odb.dbNet.destroy(net)
print(f"floorplan: {swapped} scan flip-flops, {gates} clock gates on scan_en")

# Find the memories by their instance names
delay_pattern = re.compile(r"u_delay\.bank\[(\d)\]\.chan\[(\d)\]\.u_sram\.u_macro")
guard_pattern = re.compile(r"u_guard\.chan\[(\d)\]\.half\[(\d)\]\.u_sram\.u_macro")
delay = {}
guard = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName().replace("\\", "")
    if match := delay_pattern.fullmatch(name):
        delay[int(match.group(1)), int(match.group(2))] = inst
    elif match := guard_pattern.fullmatch(name):
        guard[int(match.group(1)), int(match.group(2))] = inst
    else:
        sys.exit(f"floorplan: unexpected macro {name}")
if len(delay) != 16 or len(guard) != 8:
    sys.exit(f"floorplan: found {len(delay)} delay and {len(guard)} guard macros, expected 16 and 8")

master = next(iter(delay.values())).getMaster()
macro_width = master.getWidth() / dbu
macro_height = master.getHeight() / dbu
macro_area = 24 * macro_width * macro_height

# Size the core: two macro rows and the middle channel set the height, and
# the utilization target sets the width
site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")
site_width = site.getWidth() / dbu
site_height = site.getHeight() / dbu
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock()) / dbu ** 2
planned_area = cell_area * setting("CELL_AREA_GROWTH")

pin_channel = setting("PIN_CHANNEL_UM")
back_gap = setting("BACK_GAP_UM")
margin = setting("DIE_MARGIN_UM")
quadrant_width = 6 * macro_width + 3 * pin_channel + 2 * back_gap

rows = math.ceil((2 * macro_height + setting("MIDDLE_CHANNEL_UM")) / site_height)
core_height = rows * site_height
core_width = (macro_area + planned_area) / (setting("CORE_UTILIZATION_PCT") / 100 * core_height)
core_width = max(core_width, 2 * quadrant_width + 60)

# The outline is frozen with the RTL: CORE_WIDTH_UM gives the core's width, and the
# width derived above is printed beside it only for comparison
derived_width = core_width
if env.get("CORE_WIDTH_UM", "").strip():
    core_width = setting("CORE_WIDTH_UM")
    print(f"floorplan: core width {core_width:.3f} um from CORE_WIDTH_UM (the cell area would give {derived_width:.3f} um)")
# Round up to whole sites; the tolerance keeps a width that is already whole, such
# as the frozen one, from gaining a site to floating-point error
core_width = math.ceil(core_width / site_width - 1e-6) * site_width
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin

design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}} "
    f"-site asap7sc7p5t")
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
strip_width = core_width - 2 * quadrant_width
print(f"floorplan: cell area {cell_area:.0f} um2, planned {planned_area:.0f} um2, macros {macro_area:.0f} um2")
print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, strip {strip_width:.1f} um")

print("floorplan: placing macros")

# Put a macro's signal pins on M4 tracks, moving it toward the core's inside
m4 = db.getTech().findLayer("M4")
track_grid = block.findTrackGrid(m4)
track_origin = track_grid.getGridPatternY(0)[0] / dbu
track_pitch = track_grid.getGridPatternY(0)[2] / dbu


def place(inst, x, y, orient, inward):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    pin = inst.findITerm("clk").getBBox()
    center = (pin.yMin() + pin.yMax()) / 2 / dbu
    shift = snap(center, track_pitch, track_origin, up=inward > 0) - center
    inst.setLocation(to_dbu(x), to_dbu(y + shift))
    inst.setPlacementStatus("FIRM")


# Each quadrant holds one bank of all four channels beside the strip and the
# guard pair of one channel at the outer edge, in facing pairs.
quadrants = [
    ("north", "west", 0, 0),
    ("north", "east", 1, 1),
    ("south", "west", 2, 2),
    ("south", "east", 3, 3),
]
for row, side, bank, channel in quadrants:
    inner = [delay[bank, c] for c in range(4)]
    outer = [guard[channel, h] for h in range(2)]
    order = outer + inner if side == "west" else inner + outer
    steps = [pin_channel, back_gap, pin_channel, back_gap, pin_channel]
    if side == "west":
        xs = [core_x0]
        for step in steps:
            xs.append(snap(xs[-1] + macro_width + step, site_width, core_x0))
    else:
        xs = [snap(core_x1 - macro_width, site_width, core_x0, up=False)]
        for step in reversed(steps):
            xs.insert(0, snap(xs[0] - step - macro_width, site_width, core_x0, up=False))
    for index, (inst, x) in enumerate(zip(order, xs)):
        if row == "north":
            place(inst, x, core_y1 - macro_height, "MY" if index % 2 == 0 else "R0", -1)
        else:
            place(inst, x, core_y0, "R180" if index % 2 == 0 else "MX", 1)

south_top = max(inst.getBBox().yMax() for inst in delay.values() if inst.getOrient() in ("R180", "MX")) / dbu
north_bottom = min(inst.getBBox().yMin() for inst in delay.values() if inst.getOrient() in ("R0", "MY")) / dbu
west_end = max(inst.getBBox().xMax() for inst in list(delay.values()) + list(guard.values())
               if inst.getBBox().xMax() / dbu < (core_x0 + core_x1) / 2) / dbu
east_start = min(inst.getBBox().xMin() for inst in list(delay.values()) + list(guard.values())
                 if inst.getBBox().xMin() / dbu > (core_x0 + core_x1) / 2) / dbu

middle_y = (south_top + north_bottom) / 2

# Keep general logic out of the middle channel beside the macros, where the
# read data runs toward the strip
for x0, x1 in ((core_x0, west_end), (east_start, core_x1)):
    blockage = odb.dbBlockage.create(block, to_dbu(x0), to_dbu(south_top), to_dbu(x1), to_dbu(north_bottom))
    blockage.setSoft()

print("floorplan: placing pins")


def side_of(name):
    if name.startswith(("ifft_", "fb_in_")):
        return "west"
    if name.startswith("fb_out_"):
        return "east"
    if name.startswith("lane_") or name == "fwd_clk":
        return "south"
    if name.startswith(("mi_", "apb_", "scan_")) or name in ("core_clk", "core_rst_n", "pps_in", "pclk", "presetn"):
        return "north"
    sys.exit(f"floorplan: no edge for port {name}")


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


ports = {}
for bterm in block.getBTerms():
    ports.setdefault(side_of(bterm.getName()), []).append(bterm)
names = {side: sorted((bterm.getName() for bterm in terms), key=bit_key) for side, terms in ports.items()}
by_name = {bterm.getName(): bterm for bterm in block.getBTerms()}

west_east_layer = db.getTech().findLayer(env["PIN_LAYER_WEST_EAST"])
north_south_layer = db.getTech().findLayer(env["PIN_LAYER_NORTH_SOUTH"])


def tracks(layer, vertical):
    grid = block.findTrackGrid(layer)
    origin, count, step = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)
    return origin / dbu, step / dbu


def pin(name, layer, side, position):
    bterm = by_name[name]
    width = layer.getWidth() / dbu
    depth = 4 * layer.getPitch() / dbu * 2.5
    half = width / 2
    if side == "west":
        box = (0, position - half, depth, position + half)
    elif side == "east":
        box = (die_width - depth, position - half, die_width, position + half)
    elif side == "north":
        box = (position - half, die_height - depth, position + half, die_height)
    else:
        box = (position - half, 0, position + half, depth)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, *[to_dbu(value) for value in box])
    bpin.setPlacementStatus("FIRM")


# West and east: bus bit i at one height on both edges, bit 0 lowest, over the
# north row; the IFFT port straddles the middle channel
origin, step = tracks(west_east_layer, vertical=False)
bus_pitch = setting("BUS_PIN_PITCH_UM")
pin_pitch = setting("PIN_PITCH_UM")
bus_bits = [f"[{bit}]" for bit in range(256)] + ["valid"]
bus_top = core_y1 - 5
bus_bottom = bus_top - bus_pitch * (len(bus_bits) - 1)
if bus_bottom < north_bottom:
    sys.exit("floorplan: the bus pins do not fit over the north row")
for index, bit in enumerate(bus_bits):
    y = snap(bus_bottom + index * bus_pitch, step, origin)
    pin(f"fb_in_data{bit}" if bit != "valid" else "fb_in_valid", west_east_layer, "west", y)
    pin(f"fb_out_data{bit}" if bit != "valid" else "fb_out_valid", west_east_layer, "east", y)

ifft = [name for name in names["west"] if name.startswith("ifft_")]
start = middle_y - pin_pitch * (len(ifft) - 1) / 2
for index, name in enumerate(ifft):
    pin(name, west_east_layer, "west", snap(start + index * pin_pitch, step, origin))

# North and south: over the strip, clear of the M5 straps
origin, step = tracks(north_south_layer, vertical=True)
strap_pitch = setting("PDN_M5_PITCH_UM")
strap_offset = setting("PDN_M5_OFFSET_UM")
strap_span = 2 * setting("PDN_M5_WIDTH_UM") + 0.072


def free_positions(center, count, spacing):
    positions = []
    x = center - spacing * count / 2
    while len(positions) < count:
        x = snap(x, step, origin)
        phase = (x - core_x0 - strap_offset) % strap_pitch
        if strap_span + 0.1 < phase < strap_pitch - 0.1:
            positions.append(x)
            x += spacing
        else:
            x += step
    return positions


groups = [
    [n for n in names["north"] if n.startswith("mi_")],
    ["core_clk", "core_rst_n", "pps_in"],
    [n for n in names["north"] if n.startswith("scan_")],
    ["pclk", "presetn"] + [n for n in names["north"] if n.startswith("apb_")],
]
north = []
for group in groups:
    north += group + [None, None, None, None]
north = north[:-4]
if sorted(n for n in north if n) != sorted(names["north"]):
    sys.exit("floorplan: north pins are not all grouped")
strip_center = (west_end + east_start) / 2
for name, x in zip(north, free_positions(strip_center, len(north), pin_pitch)):
    if name:
        pin(name, north_south_layer, "north", x)

south = ["lane_data[0]", "lane_data[1]", "fwd_clk", "lane_frame"]
if sorted(south) != sorted(names["south"]):
    sys.exit("floorplan: south pins differ from the lanes and fwd_clk")
for name, x in zip(south, free_positions(strip_center, len(south), pin_pitch)):
    pin(name, north_south_layer, "south", x)

# Record the outline
with open(os.path.join(reports, "floorplan.txt"), "w") as report:
    lines = [
        f"die_um {die_width:.3f} {die_height:.3f}",
        f"core_um {core_width:.3f} {core_height:.3f}",
        f"core_aspect {core_width / core_height:.3f}",
        f"strip_um {east_start - west_end:.3f}",
        f"middle_channel_um {north_bottom - south_top:.3f}",
        f"cell_area_um2 {cell_area:.1f}",
        f"planned_cell_area_um2 {planned_area:.1f}",
        f"macro_area_um2 {macro_area:.1f}",
        f"planned_utilization_pct {100 * (macro_area + planned_area) / (core_width * core_height):.2f}",
        f"scan_flops {swapped}",
        f"clock_gates {gates}",
    ]
    report.write("\n".join(lines) + "\n")
    print("\n".join("floorplan: " + line for line in lines))

design.writeDb(f"{out}/objects/2_1_floorplan.odb")
