# Floorplan and scan rules of fujara_sfn
import re
import sys
from collections import defaultdict

import odb

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0
ASPECT_RANGE = (1.4, 1.7)
# The outline frozen with the RTL (the specification's Outline section), in um
FROZEN_CORE_UM = (532.224, 342.360)
FROZEN_DIE_UM = (536.544, 346.680)
PIN_CHANNEL_MIN_UM = 18.0
HALO_MIN_UM = 2.0
TAP_DISTANCE_UM = 30.0
SIGNAL_LAYERS = ("M2", "M7")
GRID_LAYERS = {"M1", "M2", "M5", "M8", "M9"}
SUPPLY_PIN_LAYER = "M9"
SCAN_CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 6 + ["mi_clk", "pclk"]
LANE_PINS = {"lane_data[0]", "lane_data[1]", "lane_frame", "fwd_clk"}
LANE_SPAN_UM = 5.0
BUS_STAGE_REACH_UM = 20.0

if len(sys.argv) < 2:
    sys.exit("usage: openroad -python -exit scripts/check_floorplan.py DATABASE [SETTINGS]")
database = sys.argv[1]
settings_file = sys.argv[2] if len(sys.argv) > 2 else "flow/settings.mk"

failures = []


def report(rule, ok, detail):
    print(f"check_floorplan: {rule:<22} {'pass' if ok else 'FAIL'}  {detail}")
    if not ok:
        failures.append(rule)


# Read the flow's settings
settings = {}
for line in open(settings_file):
    match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)

print(f"check_floorplan: reading {database}")
db = odb.read_db(odb.dbDatabase.create(), database)
if db is None or db.getChip() is None:
    sys.exit(f"check_floorplan: cannot read {database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def center_x(box):
    return (box.xMin() + box.xMax()) // 2


def center_y(box):
    return (box.yMin() + box.yMax()) // 2


# Check the flow's settings
layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
report("settings/layers", layers == SIGNAL_LAYERS, f"signal routing {layers[0]} to {layers[1]}")
target = float(settings.get("CORE_UTILIZATION_PCT", "0"))
report("settings/utilization", target == UTILIZATION_PCT, f"target {target:g}%")
halo = float(settings.get("MACRO_HALO_UM", "0"))
report("settings/halo", halo >= HALO_MIN_UM, f"macro halo {halo:g} um")
chains = int(settings.get("SCAN_CHAINS", "0"))
report("settings/chains", chains == SCAN_CHAINS, f"{chains} scan chains")
pin_layers = {settings.get("PIN_LAYER_WEST_EAST"), settings.get("PIN_LAYER_NORTH_SOUTH")}
report("settings/pin_layers", all(name and "M2" <= name <= "M7" for name in pin_layers),
       "pins on " + " and ".join(sorted(str(name) for name in pin_layers)))

# Check the outline and utilization
core = block.getCoreArea()
core_width, core_height = microns(core.dx()), microns(core.dy())
aspect = core_width / core_height
die = block.getDieArea()
die_width, die_height = microns(die.dx()), microns(die.dy())


def same_size(measured, frozen):
    # equal to the database unit
    return all(round(m * dbu) == round(f * dbu) for m, f in zip(measured, frozen))


report("outline/frozen_core", same_size((core_width, core_height), FROZEN_CORE_UM),
       f"core {core_width:.3f} x {core_height:.3f} um, frozen {FROZEN_CORE_UM[0]:.3f} x {FROZEN_CORE_UM[1]:.3f}")
report("outline/frozen_die", same_size((die_width, die_height), FROZEN_DIE_UM),
       f"die {die_width:.3f} x {die_height:.3f} um, frozen {FROZEN_DIE_UM[0]:.3f} x {FROZEN_DIE_UM[1]:.3f}")
setting_width = settings.get("CORE_WIDTH_UM", "")
report("settings/core_width", setting_width != "" and round(float(setting_width) * dbu) == round(FROZEN_CORE_UM[0] * dbu),
       f"CORE_WIDTH_UM {setting_width or 'empty'}, frozen {FROZEN_CORE_UM[0]:.3f}")
report("outline/aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
       f"core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.3f}")

instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances) / dbu ** 2
utilization = 100 * area / (core_width * core_height)
report("outline/utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
       f"{utilization:.1f}% of the core ({len(cells)} cells and {len(macros)} macros)")

# Check the macros' names, rows, orientation and read data
delay_pattern = re.compile(r"u_delay\.bank\[(\d)\]\.chan\[(\d)\]\.u_sram\.u_macro")
guard_pattern = re.compile(r"u_guard\.chan\[(\d)\]\.half\[(\d)\]\.u_sram\.u_macro")
middle_x = microns(core.xMin() + core.xMax()) / 2
middle_y = microns(core.yMin() + core.yMax()) / 2
names_ok = len(macros) == 24
placement_ok = True
orient_ok = True
quadrant_ok = True
read_ok = True
for inst in macros:
    name = inst.getName().replace("\\", "")
    box = inst.getBBox()
    north = microns(box.yMin()) > middle_y
    west = microns(box.xMax()) < middle_x
    quadrant = (0 if north else 2) + (0 if west else 1)
    if match := delay_pattern.fullmatch(name):
        quadrant_ok &= int(match.group(1)) == quadrant
    elif match := guard_pattern.fullmatch(name):
        quadrant_ok &= int(match.group(1)) == quadrant
    else:
        names_ok = False
    placement_ok &= inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    placement_ok &= (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                     and core.yMin() <= box.yMin() and box.yMax() <= core.yMax())
    orient_ok &= inst.getOrient() in (("MY", "R0") if north else ("R180", "MX"))
    data = inst.findITerm("rd_out[0]").getBBox()
    read_ok &= (data.yMin() < center_y(box)) == north
report("macros/names", names_ok, f"{len(macros)} fakeram7_2048x39, 16 delay and 8 guard expected")
report("macros/placement", placement_ok, "fixed and inside the core")
report("macros/orientation", orient_ok, "MY and R0 in the north row, R180 and MX in the south row")
report("macros/quadrants", quadrant_ok, "bank b and guard channel b in quadrant b")
report("macros/read_data", read_ok, "read data toward the middle channel")



def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


overlap = [(a.getName(), b.getName()) for i, a in enumerate(macros) for b in macros[i + 1:]
           if overlaps(a.getBBox(), b.getBBox())]
report("macros/overlap", not overlap, f"{len(overlap)} overlapping pairs")

# Check that pins face each other across a channel: R0 and MX have them on the west edge
narrow = []
for row in (True, False):
    line = sorted((inst for inst in macros if (microns(inst.getBBox().yMin()) > middle_y) == row),
                  key=lambda inst: inst.getBBox().xMin())
    for left, right in zip(line, line[1:]):
        gap = microns(right.getBBox().xMin() - left.getBBox().xMax())
        facing = left.getOrient() in ("MY", "R180") and right.getOrient() in ("R0", "MX")
        if facing and gap < PIN_CHANNEL_MIN_UM:
            narrow.append(f"{gap:.1f}")
        if not facing and left.getOrient() == right.getOrient():
            narrow.append("unpaired")
report("macros/pin_channels", not narrow, "facing pairs with channels of "
       f"{PIN_CHANNEL_MIN_UM:g} um or more" + (f" ({', '.join(narrow)})" if narrow else ""))

# Check that no placed cell lies in a macro's halo, taps and end caps aside
halo_dbu = int(halo * dbu)
intruders = 0
for inst in cells:
    if inst.getPlacementStatus() == "NONE" or inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    box = inst.getBBox()
    for macro in macros:
        mbox = macro.getBBox()
        if (box.xMax() > mbox.xMin() - halo_dbu and box.xMin() < mbox.xMax() + halo_dbu
                and box.yMax() > mbox.yMin() - halo_dbu and box.yMin() < mbox.yMax() + halo_dbu):
            intruders += 1
            break
placed = sum(1 for inst in cells if inst.getPlacementStatus() != "NONE")
report("keepout/halo", intruders == 0, f"{intruders} cells within {halo:g} um of a macro ({placed} placed)")

# Check that the IFFT port logic sits in the first west pin channel, beside its pins
port_pattern = re.compile(r"u_delay\.(input_|u_input_gate)|u_reset_ready\.")
port_cells = [inst for inst in cells if port_pattern.match(inst.getName().replace("\\", ""))]
outer = [inst for inst in macros if guard_pattern.fullmatch(inst.getName().replace("\\", ""))
         and inst.getName().replace("\\", "").startswith("u_guard.chan[0]")]
if any(inst.getPlacementStatus() != "NONE" for inst in port_cells):
    channel_x0 = min(inst.getBBox().xMax() for inst in outer)
    channel_x1 = max(inst.getBBox().xMin() for inst in outer)
    outside = [inst.getName() for inst in port_cells
               if not (channel_x0 <= inst.getBBox().xMin() and inst.getBBox().xMax() <= channel_x1)]
    report("ifft/port_cells", not outside,
           f"{len(port_cells)} IFFT port cells, {len(outside)} outside the first west pin channel")
else:
    report("ifft/port_cells", bool(port_cells), f"{len(port_cells)} IFFT port cells, not placed yet")

# Check that the bus's first stage sits at the strip's west edge and its second at the east edge
strip_x0 = max(inst.getBBox().xMax() for inst in macros if inst.getBBox().xMax() < (core.xMin() + core.xMax()) // 2)
strip_x1 = min(inst.getBBox().xMin() for inst in macros if inst.getBBox().xMin() > (core.xMin() + core.xMax()) // 2)
stage_reach = BUS_STAGE_REACH_UM * dbu
misplaced = 0
stages = 0
for inst in cells:
    match = re.match(r"u_bus_pipe\.(first|out)_(data|valid)", inst.getName().replace("\\", ""))
    if not match or inst.getPlacementStatus() == "NONE":
        continue
    stages += 1
    box = inst.getBBox()
    if match.group(1) == "first":
        misplaced += not (strip_x0 <= box.xMin() and box.xMax() <= strip_x0 + stage_reach)
    else:
        misplaced += not (strip_x1 - stage_reach <= box.xMin() and box.xMax() <= strip_x1)
report("bus/stages", stages in (0, 514) and misplaced == 0,
       f"{stages} bus flip-flops placed, {misplaced} away from their edge of the strip")

# Check that every point of a row is within reach of a tap on each of its two wells.
# A well is shared by the rows on both sides of it, and so are their taps.
taps = defaultdict(list)
for inst in cells:
    if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP") and inst.getPlacementStatus() != "NONE":
        box = inst.getBBox()
        taps[box.yMin()].append(center_x(box))
        taps[box.yMax()].append(center_x(box))
wells = {edge: sorted(xs) for edge, xs in taps.items()}


def reach(xs, low, high):
    """Longest distance from a point of [low, high] to the nearest of xs."""
    inside = [x for x in xs if low - TAP_DISTANCE_UM * dbu <= x <= high + TAP_DISTANCE_UM * dbu]
    if not inside:
        return high - low
    gaps = [(b - a) / 2 for a, b in zip(inside, inside[1:])]
    return max([inside[0] - low, high - inside[-1], 0] + gaps)


worst = 0
for row in block.getRows():
    box = row.getBBox()
    for edge in (box.yMin(), box.yMax()):
        worst = max(worst, reach(wells.get(edge, []), box.xMin(), box.xMax()))
report("taps/distance", microns(worst) <= TAP_DISTANCE_UM,
       f"every row point within {microns(worst):.1f} um of a tap on each well")

# Check pin edges, layers, bus bit heights and the lane group
die = block.getDieArea()


def edge_of(box):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def expected_edge(name):
    if name.startswith(("ifft_", "fb_in_")):
        return "west"
    if name.startswith("fb_out_"):
        return "east"
    if name.startswith("lane_") or name == "fwd_clk":
        return "south"
    if name.startswith(("mi_", "apb_", "scan_")) or name in ("core_clk", "core_rst_n", "pps_in", "pclk", "presetn"):
        return "north"
    return None


pins = {}
edge_errors = []
layer_errors = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        edge_errors.append(f"{bterm.getName()} unplaced")
        continue
    box = boxes[0]
    pins[bterm.getName()] = box
    if edge_of(box) != expected_edge(bterm.getName()):
        edge_errors.append(f"{bterm.getName()} on {edge_of(box)}")
    layer = box.getTechLayer().getName()
    if not SIGNAL_LAYERS[0] <= layer <= SIGNAL_LAYERS[1]:
        layer_errors.append(f"{bterm.getName()} on {layer}")
report("pins/edges", not edge_errors, f"{len(pins)} signal pins" + (f"; {', '.join(edge_errors[:5])}" if edge_errors else ""))
report("pins/layers", not layer_errors, ", ".join(layer_errors[:5]) or "all on signal layers")

bus_errors = []
last = None
for bit in [f"_data[{i}]" for i in range(256)] + ["_valid"]:
    west, east = pins.get("fb_in" + bit), pins.get("fb_out" + bit)
    if west is None or east is None:
        bus_errors.append("fb_*" + bit + " missing")
        continue
    if center_y(west) != center_y(east):
        bus_errors.append(f"fb_*{bit} at {microns(center_y(west)):.3f} and {microns(center_y(east)):.3f}")
    if last is not None and center_y(west) <= last:
        bus_errors.append(f"fb_*{bit} not above the bit before")
    last = center_y(west)
report("pins/bus_heights", not bus_errors, "; ".join(bus_errors[:4]) or "bit i at one height on both edges, bit 0 lowest")

south = sorted((center_x(box), name) for name, box in pins.items() if expected_edge(name) == "south")
span = microns(south[-1][0] - south[0][0]) if south else 0
lanes_ok = {name for _, name in south} == LANE_PINS and span <= LANE_SPAN_UM
report("pins/lanes", lanes_ok, f"{len(south)} south pins within {span:.2f} um")

# Check supplies: every cell on VDD and VSS, grid layers, supply pins on M9
unconnected = 0
for inst in instances:
    for term in inst.getITerms():
        kind = term.getSigType()
        if kind in ("POWER", "GROUND"):
            net = term.getNet()
            if net is None or net.getName() != ("VDD" if kind == "POWER" else "VSS"):
                unconnected += 1
report("supply/connections", unconnected == 0, f"{unconnected} supply pins off VDD and VSS")

grid_layers = set()
supply_pins = set()
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and max(wire.getDX(), wire.getDY()) > 2 * dbu:
                grid_layers.add(wire.getTechLayer().getName())
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                supply_pins.add(box.getTechLayer().getName())
report("supply/layers", grid_layers == GRID_LAYERS, "grid on " + " ".join(sorted(grid_layers)))
report("supply/pins", supply_pins == {SUPPLY_PIN_LAYER}, "supply pins on " + " ".join(sorted(supply_pins)))

# Check that every functional flip-flop is a scan flop on scan_en, and every clock gate too
def source_port(net):
    """Follow a net back through buffers and inverters to the port that drives it.

    The repair of a net that spans the die can string a few dozen repeaters.
    """
    inverted = False
    for _ in range(1000):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName(), inverted
        driver = net.getFirstOutput()
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if not re.match(r"(BUF|HB|INV)", master):
            return None
        inverted ^= master.startswith("INV")
        net = next(term for term in driver.getInst().getITerms() if term.isInputSignal()).getNet()
    return None


plain = []
scan_flops = []
for inst in cells:
    master = inst.getMaster().getName()
    if re.match(r"DFFHQN|DFFHQx4", master):
        plain.append(inst.getName())
    elif master.startswith("SDF"):
        scan_flops.append(inst)
off_enable = [inst.getName() for inst in scan_flops
              if source_port(inst.findITerm("SE").getNet()) != ("scan_en", False)]
gates_off = [inst.getName() for inst in cells if inst.getMaster().getName().startswith("ICG")
             and source_port(inst.findITerm("SE").getNet()) != ("scan_en", False)]
report("scan/flops", not plain and not off_enable,
       f"{len(scan_flops)} scan flip-flops, {len(plain)} plain, {len(off_enable)} off scan_en")
report("scan/clock_gates", not gates_off, f"{len(gates_off)} clock gates with SE off scan_en")

# Trace the chains, once stitched, from scan_in[k] through SI and QN to scan_out[k]
stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]


def loads(net):
    return [term for term in net.getITerms() if term.isInputSignal()]


def through_buffers(net):
    """Follow a net through buffers and inverters to its scan inputs or port."""
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        for term in loads(current):
            master = term.getInst().getMaster().getName()
            if term.getMTerm().getName() == "SI":
                found.append(term.getInst())
            elif re.match(r"(BUF|INV|HB)", master):
                output = next(t for t in term.getInst().getITerms() if t.isOutputSignal())
                if output.getNet() is not None:
                    stack.append(output.getNet())
        if any(bterm.getName().startswith("scan_out") for bterm in current.getBTerms()):
            found.append(current)
    return found


def clock_root(inst):
    """Follow a flip-flop's clock back through buffers and clock gates to its port."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(1000):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = driver.getInst().findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = next(term for term in driver.getInst().getITerms() if term.isInputSignal()).getNet()
        else:
            return None
    return None


if not stitched:
    report("scan/chains", True, f"not stitched yet ({len(scan_flops)} scan inputs open)")
else:
    lengths = []
    seen = set()
    chain_errors = []
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length = 0
        while net is not None:
            following = through_buffers(net)
            flops = [item for item in following if hasattr(item, "getMaster")]
            ends = [item for item in following if not hasattr(item, "getMaster")]
            if ends and not flops:
                break
            if len(flops) != 1:
                chain_errors.append(f"chain {index} forks or breaks after {length} flops")
                break
            flop = flops[0]
            if flop.getName() in seen:
                chain_errors.append(f"chain {index} loops at {flop.getName()}")
                break
            seen.add(flop.getName())
            length += 1
            if clock_root(flop) != CHAIN_CLOCKS[index]:
                chain_errors.append(f"chain {index} reaches {flop.getName()} on {clock_root(flop)}")
                break
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
    missing = len(scan_flops) - len(seen)
    if missing:
        chain_errors.append(f"{missing} scan flip-flops in no chain")
    report("scan/chains", not chain_errors,
           "; ".join(chain_errors[:4]) or f"{SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops")

if failures:
    print(f"check_floorplan: FAIL ({len(failures)} rules: {', '.join(failures)})")
    sys.exit(1)
print("check_floorplan: PASS")
