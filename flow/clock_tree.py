# Clock trees of fujara_sfn
import json
import math
import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
out = env["OUT"]
flow_dir = env["FLOW_DIR"]
reports = f"{out}/reports"
source_db = f"{out}/objects/4_1_cluster.odb"
target_db = f"{out}/objects/4_2_tree.odb"
cluster_json = f"{out}/objects/4_1_cluster.json"

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow_dir}/load.tcl")
design.readDb(source_db)
design.evalTclString(f"read_sdc {flow_dir}/flow.sdc")
design.evalTclString(f"source {flow_dir}/rc.tcl")
design.evalTclString(f"set_wire_rc -clock -layer {env['CLOCK_WIRE_LAYER']}")
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

root_master = db.findMaster(env["CLOCK_ROOT_BUFFER"])
node_master = db.findMaster(env["CLOCK_NODE_BUFFER"])
leaf_master = db.findMaster(env["CLOCK_LEAF_BUFFER"])
chain_master = db.findMaster(env["CLOCK_CHAIN_INVERTER"])
gate_ladder = [db.findMaster(name) for name in env["CLOCK_GATE_LADDER"].split()]
icg_ladder = [db.findMaster(name) for name in env["CLOCK_ICG_LADDER"].split()]
leaf_flops = int(env["CLOCK_LEAF_FLOPS"])
gate_leaves = int(env["CLOCK_GATE_LEAVES"])
leaf_width = float(env["CLOCK_REGION_WIDTH_UM"]) * dbu
leaf_height = float(env["CLOCK_REGION_HEIGHT_UM"]) * dbu
repeater_step = float(env["CLOCK_REPEATER_DISTANCE_UM"]) * dbu
tolerance = float(env["CLOCK_TOLERANCE_PS"])
rounds = int(env["CLOCK_ROUNDS"])
lane_advance = float(env["LANE_CLOCK_ADVANCE_PS"])
for master in [root_master, node_master, leaf_master, chain_master] + gate_ladder + icg_ladder:
    if master is None:
        sys.exit("clock_tree: a clock cell named in the settings is not in the library")


def log(message):
    print(f"clock_tree: {message}", flush=True)


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pin_center(term):
    return center(term.getBBox())


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clamp(x, y):
    x = min(max(x, core.xMin()), core.xMax())
    y = min(max(y, core.yMin()), core.yMax())
    return x, y


cell_count = {}


def new_cell(master, prefix, x, y):
    """Create a clock cell and its output net at a point."""
    index = cell_count.get(prefix, 0)
    cell_count[prefix] = index + 1
    name = f"{prefix}_{index}"
    inst = odb.dbInst_create(block, master, name)
    net = odb.dbNet_create(block, f"{name}_net")
    net.setSigType("CLOCK")
    output = [t for t in inst.getITerms() if t.isOutputSignal()][0]
    output.connect(net)
    x, y = clamp(x - master.getWidth() // 2, y - master.getHeight() // 2)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst, net


def clock_input(inst):
    for name in ("A", "CLK"):
        term = inst.findITerm(name)
        if term is not None:
            return term
    return None


def connect(inst, net):
    term = clock_input(inst)
    if term.getNet() is not None:
        term.disconnect()
    term.connect(net)


def off_macros(x, y):
    """Move a point that falls on a macro sideways into the nearest pin channel or the strip."""
    for macro in macros:
        box = macro.getBBox()
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            places = channels + [strip_left + dbu, strip_right - dbu]
            return min(places, key=lambda place: abs(place - x)), y
    return x, y


def path_length(path):
    return sum(abs(bx - ax) + abs(by - ay) for (ax, ay), (bx, by) in zip(path, path[1:]))


def point_along(path, distance):
    """Return the point at a distance along a path of straight segments."""
    walked = 0
    for (ax, ay), (bx, by) in zip(path, path[1:]):
        length = abs(bx - ax) + abs(by - ay)
        if length and distance <= walked + length:
            part = (distance - walked) / length
            return (round(ax + (bx - ax) * part), round(ay + (by - ay) * part))
        walked += length
    return path[-1]


def repeat(net, start, end, prefix, cells=None):
    """Drive a point from a net along an L-shaped route with repeaters; return the last net."""
    route = [start, (start[0], end[1]), end]
    total = path_length(route)
    stages = max(0, math.ceil(total / repeater_step) - 1)
    for stage in range(1, stages + 1):
        point = point_along(route, total * stage / (stages + 1))
        repeater, output = new_cell(node_master, prefix, *off_macros(*point))
        connect(repeater, net)
        if cells is not None:
            cells.append(repeater)
        net = output
    return net


# Collect the sinks of each clock
with open(cluster_json) as handle:
    cluster = json.load(handle)
lane_flops = set(cluster["lane_flops"])


def sinks_of(port):
    """Return the port's clock gates and its flip-flops and macros, each as (term, gate).
    A gate behind another gate is noted in parent_of."""
    net = block.findBTerm(port).getNet()
    gates = []
    sinks = []

    def gated_sinks(gate, depth):
        for gated in gate.findITerm("GCLK").getNet().getITerms():
            if not gated.isInputSignal():
                continue
            inst = gated.getInst()
            if inst.getMaster().getName().startswith("ICG") and depth == 0:
                parent_of[inst.getName()] = gate
                gated_sinks(inst, depth + 1)
            elif inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG"):
                sinks.append((gated, gate))
            else:
                sys.exit(f"clock_tree: {gate.getName()} drives {inst.getName()}")

    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster()
        if master.getName().startswith("ICG"):
            gates.append(inst)
            gated_sinks(inst, 0)
        elif master.isSequential() or master.isBlock():
            sinks.append((term, None))
        else:
            sys.exit(f"clock_tree: {port} reaches {inst.getName()} ({master.getName()})")
    return gates, sinks


parent_of = {}


# Find the central strip between the two macro fields
middle_x = (core.xMin() + core.xMax()) // 2
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
strip_left = max(m.getBBox().xMax() for m in macros if m.getBBox().xMax() < middle_x)
strip_right = min(m.getBBox().xMin() for m in macros if m.getBBox().xMin() > middle_x)
middle_y = (core.yMin() + core.yMax()) // 2
channel_y = min(((m.getBBox().yMin() + n.getBBox().yMax()) // 2 for m in macros for n in macros
                 if m.getBBox().yMin() > middle_y > n.getBBox().yMax()), key=lambda y: abs(y - middle_y))
edges = sorted({(m.getBBox().xMin(), m.getBBox().xMax()) for m in macros})
channels = [(a[1] + b[0]) // 2 for a, b in zip(edges, edges[1:]) if 5 * dbu < b[0] - a[1] < strip_right - strip_left]
log(f"pin channels at {', '.join(f'{c / dbu:.1f}' for c in channels)} um")
log(f"strip from {strip_left / dbu:.1f} to {strip_right / dbu:.1f} um, middle channel at {channel_y / dbu:.1f} um")


def split(items, size, key):
    """Cut items in halves at the median of the longer side until each part holds at most size."""
    if len(items) <= size:
        return [items]
    xs = [key(item)[0] for item in items]
    ys = [key(item)[1] for item in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    items = sorted(items, key=lambda item: key(item)[axis])
    half = len(items) // 2
    return split(items[:half], size, key) + split(items[half:], size, key)


def centroid(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


# An element is one cell of the gate level (a clock gate or a buffer in its
# place) with the leaf buffers below it
elements = []


def gate_cell(clock, gate, x, y):
    """Return a clock gate for a group and its output net: the gate itself the first time, then clones."""
    if not gate_taken.get(gate.getName()):
        head = gate
        gate_taken[gate.getName()] = True
        gclk = head.findITerm("GCLK")
        gclk.disconnect()
        head.swapMaster(icg_ladder[0])
    else:
        index = cell_count.get("clone", 0)
        cell_count["clone"] = index + 1
        head = odb.dbInst_create(block, icg_ladder[0], f"{clock}_gate_clone_{index}")
        for pin in ("ENA", "SE"):
            head.findITerm(pin).connect(gate.findITerm(pin).getNet())
        head.setPlacementStatus("PLACED")
    head_net = odb.dbNet_create(block, f"{clock}_gated_{cell_count.get('gated', 0)}_net")
    cell_count["gated"] = cell_count.get("gated", 0) + 1
    head_net.setSigType("CLOCK")
    head.findITerm("GCLK").connect(head_net)
    head.setLocation(*clamp(x - head.getMaster().getWidth() // 2, y - head.getMaster().getHeight() // 2))
    return head, head_net


def build_elements(clock, sinks, gate, label):
    """Cluster flip-flops under leaf buffers, and leaf buffers under gate-level cells."""
    leaves = split(sinks, leaf_flops, lambda term: pin_center(term))
    chunks = split(leaves, gate_leaves, lambda leaf: centroid([pin_center(t) for t in leaf]))
    built = []
    for chunk in chunks:
        points = [centroid([pin_center(t) for t in leaf]) for leaf in chunk]
        x, y = centroid(points)
        if gate is None:
            head, head_net = new_cell(gate_ladder[0], f"{clock}_gate", x, y)
            kind = "buffer"
        elif gate.getName() in parent_of:
            head, outer_net = gate_cell(clock, parent_of[gate.getName()], x, y)
            inner, head_net = gate_cell(clock, gate, x, y)
            connect(inner, outer_net)
            kind = "nested"
        else:
            head, head_net = gate_cell(clock, gate, x, y)
            kind = "gate"
        leaf_nets = []
        for leaf, (lx, ly) in zip(chunk, points):
            buffer, net = new_cell(leaf_master, f"{clock}_leaf", lx, ly)
            buffer.findITerm("A").connect(head_net)
            for term in leaf:
                term.disconnect()
                term.connect(net)
            leaf_nets.append(net.getName())
        element = {"clock": clock, "label": label, "head": head, "kind": kind, "leaves": leaf_nets,
                   "point": (x, y), "step": 0, "origin": gate.getName() if gate else ""}
        elements.append(element)
        built.append(element)
    return built


gate_taken = {}
trees = {}
for clock in env["CLOCK_TREE_PORTS"].split():
    gates, sinks = sinks_of(clock)
    log(f"{clock}: {len(sinks)} sinks, {len(gates)} clock gates")
    port_net = block.findBTerm(clock).getNet()
    for gate in gates:
        gate.findITerm("CLK").disconnect()

    # Sort the sinks into the dense part of the strip and the groups outside
    # it, leaving the outer hundredth on each side of the strip to branches
    in_strip = [(t, g) for t, g in sinks if strip_left <= pin_center(t)[0] <= strip_right
                and t.getInst().getName() not in lane_flops and not t.getInst().getMaster().isBlock()]
    xs = sorted(pin_center(t)[0] for t, _ in in_strip)
    ys = sorted(pin_center(t)[1] for t, _ in in_strip)
    cut = len(in_strip) // 100
    box = [xs[cut], ys[cut], xs[-1 - cut], ys[-1 - cut]]
    margin = leaf_height // 4
    local = [(t, g) for t, g in in_strip if box[0] - margin <= pin_center(t)[0] <= box[2] + margin
             and box[1] - margin <= pin_center(t)[1] <= box[3] + margin]
    local_names = {t.getInst().getName() for t, _ in local}

    # Cut the region in halves until each part fits a leaf region
    columns, rows = 1, 1
    while (box[2] - box[0]) / columns > leaf_width or (box[3] - box[1]) / rows > leaf_height:
        if (box[2] - box[0]) / columns / leaf_width >= (box[3] - box[1]) / rows / leaf_height:
            columns *= 2
        else:
            rows *= 2
    region_width = (box[2] - box[0]) / columns
    region_height = (box[3] - box[1]) / rows
    log(f"{clock}: strip region {(box[2] - box[0]) / dbu:.0f} x {(box[3] - box[1]) / dbu:.0f} um, "
        f"{columns} x {rows} leaf regions, {len(local)} of {len(sinks)} sinks")

    def region_of(term):
        x, y = pin_center(term)
        column = min(max(int((x - box[0]) / region_width), 0), columns - 1)
        row = min(max(int((y - box[1]) / region_height), 0), rows - 1)
        return column, row

    regions = {}
    for term, gate in local:
        regions.setdefault(region_of(term), {}).setdefault(gate.getName() if gate else "", []).append(term)

    # Build the tree over the region: each node drives four children, or two
    # where only one side still needs cutting, at equal distances
    def htree(x0, y0, x1, y1, depth_columns, depth_rows, parent_net, level, key, upper_net=None):
        x = (x0 + x1) // 2
        y = (y0 + y1) // 2
        inside = [r for r in regions if key[0] * depth_columns <= r[0] < (key[0] + 1) * depth_columns
                  and key[1] * depth_rows <= r[1] < (key[1] + 1) * depth_rows]
        if not inside:
            return
        if depth_columns == 1 and depth_rows == 1:
            tap, tap_net = new_cell(node_master, f"{clock}_tap", x, y)
            connect(tap, parent_net)
            nested_tap = [None]
            taps.append((tap_net, (x, y)))
            for gate_name, terms in sorted(regions[key].items()):
                gate = block.findInst(gate_name) if gate_name else None
                # Gates behind another gate get a tap of their own fed from two
                # levels up, which makes up for their second gate
                for element in build_elements(clock, terms, gate, f"region {key[0]},{key[1]}"):
                    if element["kind"] == "nested":
                        if nested_tap[0] is None:
                            cell, nested_tap[0] = new_cell(node_master, f"{clock}_tap", x, y)
                            connect(cell, upper_net or parent_net)
                        connect(element["head"], nested_tap[0])
                    else:
                        connect(element["head"], tap_net)
            return
        node, node_net = new_cell(node_master, f"{clock}_node_{level}", x, y)
        connect(node, parent_net)
        taps.append((node_net, (x, y)))
        column_sides = (0, 1) if depth_columns > 1 else (None,)
        row_sides = (0, 1) if depth_rows > 1 else (None,)
        for column_side in column_sides:
            for row_side in row_sides:
                cx0, cx1, cy0, cy1 = x0, x1, y0, y1
                child_key = list(key)
                if column_side is not None:
                    cx0, cx1 = (x0, x) if column_side == 0 else (x, x1)
                    child_key[0] = key[0] * 2 + column_side
                if row_side is not None:
                    cy0, cy1 = (y0, y) if row_side == 0 else (y, y1)
                    child_key[1] = key[1] * 2 + row_side
                child = ((cx0 + cx1) // 2, (cy0 + cy1) // 2)
                net = repeat(node_net, (x, y), child, f"{clock}_span_{level}")
                htree(cx0, cy0, cx1, cy1, max(depth_columns // 2, 1), max(depth_rows // 2, 1), net, level + 1,
                      tuple(child_key), node_net)

    # Drive the tree from a buffer at the port through a trunk; a pad of
    # buffers between the trunk and the tree may be added while balancing
    taps = []
    pin = center(block.findBTerm(clock).getBBox())
    root, root_net = new_cell(root_master, f"{clock}_root", pin[0], clamp(*pin)[1])
    for term in list(port_net.getITerms()):
        if term.isInputSignal():
            term.disconnect()
    clock_input(root).connect(port_net)
    taps.append((root_net, clamp(*pin)))
    hub = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    trunk_net = root_net
    trunk_stages = int((abs(hub[0] - pin[0]) + abs(hub[1] - clamp(*pin)[1])) // repeater_step)
    for stage in range(1, trunk_stages + 1):
        fraction = stage / (trunk_stages + 1)
        point = (round(pin[0] + (hub[0] - pin[0]) * fraction), round(clamp(*pin)[1] + (hub[1] - clamp(*pin)[1]) * fraction))
        repeater, output = new_cell(node_master, f"{clock}_trunk", *point)
        connect(repeater, trunk_net)
        taps.append((output, point))
        trunk_net = output
    feeds = []
    htree(int(box[0]), int(box[1]), int(box[2]), int(box[3]), columns, rows, trunk_net, 0, (0, 0))
    tree_root = [i for i in block.getInsts() if i.getName() == f"{clock}_node_0_0"]

    # Run a chain of inverters from the root toward each corner of the block
    # and each end of the middle channel, down the strip and then along the
    # edge or the channel. The branches to the sinks outside the tree start
    # from a feed buffer at each stage, which keeps their load off the chain.
    if any(not strip_left <= pin_center(t)[0] <= strip_right or t.getInst().getName() in lane_flops
           for t, _ in sinks):
        top = clamp(*pin)
        # The chains that run down the strip side by side keep a few um
        # apart: on neighbouring tracks each one's extracted capacitance took
        # its neighbours' coupling, up to 0.27 fF/um against 0.15 alone
        apart = float(env["CLOCK_CHAIN_APART_UM"]) * dbu
        offsets = {(0, 1): -2 * apart, (1, 1): 2 * apart, (0, 2): -apart, (1, 2): apart}
        for side, corner_x in enumerate((min(channels), max(channels))):
            for level, corner_y in enumerate((core.yMax() - 5 * dbu, channel_y, core.yMin() + 5 * dbu)):
                down_x = top[0] + round(offsets.get((side, level), 0))
                route = [top, (down_x, top[1]), (down_x, corner_y), (corner_x, corner_y)]
                length = path_length(route)
                net = root_net
                first = 10 * dbu
                last = math.ceil((length - first) / repeater_step) + 1
                for stage in range(1, last + 1):
                    point = off_macros(*point_along(route, min(first + (stage - 1) * repeater_step, length)))
                    cell, net_out = new_cell(chain_master, f"{clock}_chain", *point)
                    connect(cell, net)
                    if stage == last and stage % 2 == 0:
                        # The chain's last inverter drives nothing further and
                        # its output is true: the branches hang on it directly
                        feeds.append((net_out, point))
                    else:
                        feed, feed_net = new_cell(chain_master if stage % 2 else node_master, f"{clock}_feed", *point)
                        connect(feed, net_out)
                        feeds.append((feed_net, point))
                    net = net_out

    # Group the other sinks: by pin channel and height, the memories in
    # facing pairs, the lane cluster, and the strip's outliers by place
    remote = [(t, g) for t, g in sinks if t.getInst().getName() not in local_names]
    groups = {}
    for term, gate in remote:
        x, y = pin_center(term)
        name = term.getInst().getName()
        channel = min(range(len(channels)), key=lambda index: abs(channels[index] - x))
        band = int((y - core.yMin()) // leaf_height)
        if name in lane_flops:
            key = ("lanes",)
        elif term.getInst().getMaster().isBlock():
            key = ("memories", channel, "north" if y > middle_y else "south")
        elif strip_left <= x <= strip_right:
            key = ("strip", int((x - strip_left) // leaf_width), band)
        else:
            key = ("channel", channel, band)
        groups.setdefault(key, []).append((term, gate))
    trees[clock] = {"taps": taps, "groups": groups, "trunk_net": trunk_net, "feeds": feeds,
                    "tree_root": tree_root[0] if tree_root else None}
    log(f"{clock}: {len(taps)} tree taps, {len(groups)} groups outside the tree")

# Build each group outside the strip: its elements below one group buffer,
# fed later by a branch from a tree tap
branches = []
for clock, tree in trees.items():
    for key, members in sorted(tree["groups"].items(), key=lambda item: str(item[0])):
        x, y = centroid([pin_center(t) for t, _ in members])
        label = "_".join(map(str, key))
        group_elements = []
        if key[0] in ("lanes", "memories"):
            end, end_net = new_cell(node_master if key[0] == "memories" else leaf_master, f"{clock}_end", x, y)
            head = end
            for term, _ in members:
                term.disconnect()
                term.connect(end_net)
            group_elements.append({"clock": clock, "label": label, "head": end, "kind": "end",
                                   "leaves": [end_net.getName()], "point": (x, y), "step": 0, "origin": ""})
            elements.append(group_elements[-1])
        else:
            # The group's gate-level cells hang on the branch directly, with
            # no group buffer in between, and are balanced one by one
            head = None
            by_gate = {}
            for term, gate in members:
                by_gate.setdefault(gate.getName() if gate else "", []).append(term)
            for gate_name, terms in sorted(by_gate.items()):
                gate = block.findInst(gate_name) if gate_name else None
                for element in build_elements(clock, terms, gate, label):
                    group_elements.append(element)
        branches.append({"clock": clock, "name": label, "head": head, "kind": key[0], "point": (x, y),
                         "heads": [head] if head is not None else [e["head"] for e in group_elements],
                         "cells": [], "leaves": [n for e in group_elements for n in e["leaves"]]})
# Remove the gates and nets that the tree left without loads
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("ICG"):
        gclk = inst.findITerm("GCLK").getNet()
        if gclk is None or not [t for t in gclk.getITerms() if t.isInputSignal()]:
            log(f"removing {inst.getName()}, which no longer drives a register")
            odb.dbInst_destroy(inst)
for net in list(block.getNets()):
    if not net.getITerms() and not net.getBTerms() and not net.isSpecial():
        odb.dbNet_destroy(net)

log(f"{len(elements)} gate-level elements, {sum(len(e['leaves']) for e in elements)} leaf nets, "
    f"{len(branches)} branches")

# Measure clock arrivals at the sinks of each leaf net, at the slow corner
design.evalTclString("""
proc leaf_arrivals {nets {corner slow}} {
  sta::worst_slack_cmd max
  set result {}
  foreach name $nets {
    set times {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      foreach clock [dict keys $arrivals] {
        if {[dict exists $arrivals $clock $corner]} {
          lappend times [expr {[dict get $arrivals $clock $corner] * 1e12}]
        }
      }
    }
    if {[llength $times]} {
      lappend result $name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
    }
  }
  return $result
}
proc net_arrival {name} {
  set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
  set arrivals [::clock_arrival::at_vertex [lindex [$driver vertices] 0] rise]
  foreach clock [dict keys $arrivals] {
    if {[dict exists $arrivals $clock slow]} {
      return [expr {[dict get $arrivals $clock slow] * 1e12}]
    }
  }
  return ""
}
""")


def measure(corner="slow"):
    design.evalTclString("detailed_placement")
    design.evalTclString("set_propagated_clock [all_clocks]")
    design.evalTclString("estimate_parasitics -placement")
    nets = [n for e in elements for n in e["leaves"]]
    values = design.evalTclString(f"leaf_arrivals {{{' '.join(nets)}}} {corner}").split()
    found = {}
    for index in range(0, len(values), 5):
        name, low, high, mean, count = values[index:index + 5]
        found[name] = (float(low), float(high), float(mean), int(count))
    return found


def element_mean(element, found):
    total = 0.0
    count = 0
    for net in element["leaves"]:
        if net in found:
            total += found[net][2] * found[net][3]
            count += found[net][3]
    return total / count if count else None


def branch_path(branch, point):
    """Route a branch from a tap down its column, then along the row of its group."""
    x0, y0 = point
    x1, y1 = branch["point"]
    return [(x0, y0), (x0, y1), (x1, y1)]


def rebuild_branch(branch, net, point):
    """Feed a branch from a tap along its route."""
    for inst in branch["cells"]:
        output = [t for t in inst.getITerms() if t.isOutputSignal()][0].getNet()
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(output)
    branch["cells"] = []
    path = branch_path(branch, point)
    for (ax, ay), (bx, by) in zip(path, path[1:]):
        net = repeat(net, (ax, ay), (bx, by), f"{branch['clock']}_branch", branch["cells"])
    for head in branch["heads"]:
        connect(head, net)


# Balance. Every branch is fed from the trunk tap nearest its group. The
# common arrival is the latest sink with every cell at its fastest; the tree
# and each branch are then delayed by pads of buffers and the gate-level
# cells are stepped along their ladders toward it.
pad_delay = float(env["CLOCK_PAD_PS"])
history = []
targets = {}


def step_toward(item, error, ladder):
    """Step a cell along its ladder against its error; it stops after its first step back."""
    if item.get("frozen"):
        return
    direction = 1 if error < -tolerance else -1 if error > tolerance else 0
    if direction and item.get("direction", direction) != direction:
        item["frozen"] = True
    if direction and 0 <= item["step"] + direction < len(ladder):
        item["step"] += direction
        item["direction"] = direction
        item["head"].swapMaster(ladder[item["step"]])


def pad_count(early):
    """Pads for a lead, to the nearest pad.

    Counting whole pads only left branches up to a pad early, which their
    short ladder of strong buffers could not take up. One such branch clocks
    the ready reset's synchronizer, a port register."""
    return max(int(early / pad_delay + 0.5), 0)


def add_pads(term, count, prefix, point):
    """Put a chain of buffers ahead of a clock input."""
    net = term.getNet()
    term.disconnect()
    for index in range(count):
        pad, pad_net = new_cell(node_master, prefix, point[0], point[1] + (index + 1) * 2 * dbu)
        connect(pad, net)
        net = pad_net
    term.connect(net)


for branch in branches:
    feeds = trees[branch["clock"]]["feeds"]
    net, point = min(feeds, key=lambda tap: path_length(branch_path(branch, tap[1])))
    rebuild_branch(branch, net, point)
    branch["step"] = 0

for round_index in range(rounds + 1):
    found = measure()
    for clock in trees:
        times = [found[n] for e in elements if e["clock"] == clock for n in e["leaves"] if n in found]
        low = min(t[0] for t in times)
        high = max(t[1] for t in times)
        line = f"round {round_index}: {clock} sinks from {low:.1f} to {high:.1f} ps"
        log(line)
        history.append(line)
    if round_index == rounds:
        break
    for branch in branches:
        times = [found[n] for n in branch["leaves"] if n in found]
        branch["mean"] = sum(t[2] * t[3] for t in times) / sum(t[3] for t in times)
        branch["aim"] = lane_advance if branch["kind"] == "lanes" else 0.0

    # Fix the common arrival, and pad the tree and the branches toward it
    if round_index == 0:
        for clock, tree in trees.items():
            local = [element_mean(e, found) for e in elements if e["clock"] == clock and e["label"].startswith("region")]
            local = [m for m in local if m is not None]
            # The lane leaf aims ahead of the rest and never holds it back
            reach = [b["mean"] for b in branches if b["clock"] == clock and b["kind"] != "lanes"]
            targets[clock] = max(local + reach)
            log(f"{clock}: common arrival {targets[clock]:.1f} ps, tree up to {max(local):.1f} ps, "
                f"branches up to {max(reach) if reach else 0:.1f} ps")
            for branch in sorted((b for b in branches if b["clock"] == clock), key=lambda b: -b["mean"])[:5]:
                log(f"{clock}: branch {branch['name']} at {branch['mean']:.1f} ps before padding")
            pads = pad_count(targets[clock] - max(local))
            if pads > 0 and tree["tree_root"] is not None:
                root_input = clock_input(tree["tree_root"])
                add_pads(root_input, pads, f"{clock}_pad", tree["tree_root"].getLocation())
                log(f"{clock}: {pads} pads ahead of the tree")
        for branch in branches:
            if branch["head"] is None:
                continue
            early = targets[branch["clock"]] - branch["aim"] - branch["mean"]
            pads = pad_count(early)
            if pads > 0:
                add_pads(clock_input(branch["head"]), pads, f"{branch['clock']}_pad", branch["head"].getLocation())
        continue

    # Pad what is early by more than a buffer, and step the rest along the
    # ladders: the gate-level cells, and the memory pairs' and the lane
    # cluster's buffers
    for element in elements:
        if element["kind"] == "end":
            continue
        error = element_mean(element, found) - targets[element["clock"]]
        ladder = icg_ladder if element["kind"] in ("gate", "nested") else gate_ladder
        pads = pad_count(-error)
        if pads > 0:
            add_pads(clock_input(element["head"]), pads, f"{element['clock']}_pad", element["head"].getLocation())
        else:
            step_toward(element, error, ladder)
    for branch in branches:
        branch["error"] = branch["mean"] + branch["aim"] - targets[branch["clock"]]
        if branch["head"] is None:
            continue
        pads = pad_count(-branch["error"])
        if pads > 0:
            add_pads(clock_input(branch["head"]), pads, f"{branch['clock']}_pad", branch["head"].getLocation())
        else:
            step_toward(branch, branch["error"], gate_ladder[:4])

# The balanced trees at the fast corner, for information
fast = measure("fast")
for clock in trees:
    times = [fast[n] for e in elements if e["clock"] == clock for n in e["leaves"] if n in fast]
    line = f"fast corner: {clock} sinks from {min(t[0] for t in times):.1f} to {max(t[1] for t in times):.1f} ps"
    log(line)
    history.append(line)

# Report every element and branch
rows = []
for element in elements:
    times = [found[n] for n in element["leaves"] if n in found]
    if not times:
        continue
    rows.append((element["clock"], element["label"], element["head"].getName(), element["head"].getMaster().getName(),
                 element["origin"], len(element["leaves"]), sum(t[3] for t in times),
                 min(t[0] for t in times), max(t[1] for t in times)))
with open(f"{reports}/4_cts.tree.txt", "w") as handle:
    handle.write("# Arrivals at the slow corner on placement estimates, per gate-level cell, "
                 "written by flow/clock_tree.py\n")
    handle.write(f"{'clock':8} {'group':22} {'cell':34} {'master':24} {'leaves':>6} {'sinks':>6} "
                 f"{'min_ps':>8} {'max_ps':>8}  gate\n")
    for row in sorted(rows):
        handle.write(f"{row[0]:8} {row[1]:22} {row[2]:34} {row[3]:24} {row[5]:6d} {row[6]:6d} "
                     f"{row[7]:8.1f} {row[8]:8.1f}  {row[4]}\n")
    handle.write("\n")
    for branch in branches:
        handle.write(f"branch {branch['clock']} {branch['name']}: {len(branch['cells'])} repeaters, "
                     f"{branch.get('error', 0):+.1f} ps off its aim\n")
    for line in history:
        handle.write(f"round: {line}\n")
log(f"wrote {reports}/4_cts.tree.txt")

design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
design.writeDb(target_db)
