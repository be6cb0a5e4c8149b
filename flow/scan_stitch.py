# Scan chains of fujara_sfn
import json
import math
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

env = os.environ
out = env["OUT"]
flow_dir = env["FLOW_DIR"]
source_db = f"{out}/3_place.odb"
target_db = f"{out}/3_scan.odb"
chains_json = f"{out}/reports/scan_chains.json"
chain_count = int(env["SCAN_CHAINS"])
core_chains = chain_count - 2
chain_clocks = ["core_clk"] * core_chains + ["mi_clk", "pclk"]
reset_ports = ("core_rst_n", "mi_rst_n", "presetn")

# With --trace DATABASE, only record and check the chains of a finished database.
# With --reorder IN OUT, re-stitch the chains of a database with a built clock tree.
trace_only = len(sys.argv) > 2 and sys.argv[1] == "--trace"
reorder = len(sys.argv) > 3 and sys.argv[1] == "--reorder"
if trace_only:
    target_db = sys.argv[2]
elif reorder:
    source_db, target_db = sys.argv[2], sys.argv[3]
elif len(sys.argv) > 1:
    sys.exit("usage: scan_stitch.py [--trace DATABASE | --reorder IN OUT]")

# Read the design, with the kit's views for the repair and the reset analysis below
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow_dir}/load.tcl")
design.readDb(target_db if trace_only else source_db)
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_port(inst):
    """Follow a clock pin back through buffers, inverters and clock gates to its port."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        inputs = [term for term in cell.getITerms() if term.isInputSignal()
                  and term.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def port_center(name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def is_first_stage(inst):
    # First stage of an sfn_sync: its flop 'meta', one bit or a bus bit
    return re.search(r"\.meta(\\\[\d+\\\])?\$", inst.getName()) is not None


def is_buffer(master):
    return re.match(r"(BUF|HB)", master.getName()) is not None


def is_inverter(master):
    return re.match(r"INV", master.getName()) is not None


def trace(index):
    """Walk chain index from scan_in through SI and QN to scan_out.

    Returns the flops in order, each with the parity of inversions between
    scan_in and its SI, and the parity at scan_out."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    inverted = False
    flops = []
    seen = set()
    while True:
        # Follow buffers and inverters to the next SI pin or to scan_out
        stack = [(net, inverted)]
        found = []
        while stack:
            current, parity = stack.pop()
            if any(bterm.getName() == f"scan_out[{index}]" for bterm in current.getBTerms()):
                found.append(("out", None, parity))
            for term in current.getITerms():
                if not term.isInputSignal():
                    continue
                cell = term.getInst()
                if term.getMTerm().getName() == "SI":
                    found.append(("flop", cell, parity))
                elif is_buffer(cell.getMaster()) or is_inverter(cell.getMaster()):
                    output = next(t for t in cell.getITerms() if t.isOutputSignal())
                    if output.getNet() is not None:
                        stack.append((output.getNet(), parity ^ is_inverter(cell.getMaster())))
        if len(found) != 1:
            sys.exit(f"scan: chain {index} forks or breaks after {len(flops)} flops")
        kind, flop, parity = found[0]
        if kind == "out":
            return flops, parity
        if flop.getName() in seen:
            sys.exit(f"scan: chain {index} loops at {flop.getName()}")
        seen.add(flop.getName())
        flops.append((flop, parity))
        # SDFH has QN only, so each stage inverts
        net = flop.findITerm("QN").getNet()
        inverted = not parity
        if net is None:
            sys.exit(f"scan: chain {index} ends open at {flop.getName()}")


def write_chains():
    clocks = chain_clocks
    records = []
    for index in range(chain_count):
        flops, out_parity = trace(index)
        records.append({
            "chain": index,
            "clock": clocks[index],
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": len(flops),
            "scan_out_inverted": out_parity,
            "flops": [{"instance": flop.getName(), "inverted": parity} for flop, parity in flops],
        })
        print(f"scan: chain {index} on {clocks[index]}, {len(flops)} flops, "
              f"scan_out {'inverted' if out_parity else 'true'}")
    with open(chains_json, "w") as file:
        json.dump({"design": block.getName(), "chains": records,
                   "notes": "instance: the database name, whose backslashes the netlist drops inside its "
                            "escaped identifier; inverted: the bit at the flop's SI is the complement of "
                            "the bit shifted in at scan_in"},
                  file, indent=1)
    print(f"scan: wrote {chains_json}")
    return records


# All scan ports sit together on the north edge, so every chain starts and
# ends there: split the flops into sectors around the ports, then run out
# along one half of each sector and back along the other.
ports = [port_center(f"scan_in[{index}]") for index in range(chain_count)]
ports += [port_center(f"scan_out[{index}]") for index in range(chain_count)]
origin = (sum(x for x, _ in ports) / len(ports), sum(y for _, y in ports) / len(ports))


def angle(item, place=center):
    x, y = place(item)
    return math.atan2(y - origin[1], x - origin[0]) % (2 * math.pi)


def radius(item, place=center):
    x, y = place(item)
    return math.hypot(x - origin[0], y - origin[1])


def split(items, parts, key):
    items = sorted(items, key=key)
    bounds = [round(len(items) * part / parts) for part in range(parts + 1)]
    return [items[bounds[part]:bounds[part + 1]] for part in range(parts)]


def serpentine(items, outward, place=center):
    """Order items band by band in radius, alternating the angular direction."""
    bands = max(1, round(math.sqrt(len(items) / 2)))
    rings = split(items, bands, lambda item: radius(item, place))
    order = []
    for number, ring in enumerate(rings):
        ring = sorted(ring, key=lambda item: angle(item, place), reverse=number % 2 == 1)
        order += ring
    return order if outward else order[::-1]


# Find each scan output's tie and its pass buffer
def output_driver(index):
    net = block.findBTerm(f"scan_out[{index}]").getNet()
    source = driver(net)
    if source is None:
        sys.exit(f"scan: scan_out[{index}] has no driver")
    cell = source.getInst()
    if not is_buffer(cell.getMaster()):
        sys.exit(f"scan: scan_out[{index}] is driven by {cell.getMaster().getName()}, not a buffer")
    return cell.findITerm("A")


def parse_function(text):
    """Parse a Liberty function into a tree of ("pin", name), ("constant", value),
    ("not", node) and ("and" | "or" | "xor", left, right)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def opens(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if peek() != ")":
                raise ValueError(f"unclosed parenthesis in {text}")
            take()
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected {token} in {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or opens(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if peek() is not None:
        raise ValueError(f"unexpected {peek()} in {text}")
    return tree


def evaluate(node, values):
    """Evaluate a function tree in three-valued logic, None standing for unknown."""
    kind = node[0]
    if kind == "pin":
        return values.get(node[1])
    if kind == "constant":
        return node[1]
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return 0 if 0 in (left, right) else (1 if left == right == 1 else None)
    if kind == "or":
        return 1 if 1 in (left, right) else (0 if left == right == 0 else None)
    return None if None in (left, right) else left ^ right


def cell_function(master):
    """Return the function tree of each output of a combinational cell, or None for a
    register, latch, clock gate or macro."""
    if master.isBlock():
        return None
    pins = {term.getName(): term.getIoType() for term in master.getMTerms()
            if term.getSigType() not in ("POWER", "GROUND")}
    trees = {}
    for pin in [name for name, direction in pins.items() if direction == "OUTPUT"]:
        # evalTclString returns a Tcl error as text, so look the pin up first
        query = f"get_lib_pins -quiet {{*/{master.getName()}/{pin}}}"
        if design.evalTclString(f"llength [{query}]") in ("", "0"):
            sys.exit(f"scan: no Liberty pin {master.getName()}/{pin}")
        text = design.evalTclString(f"[lindex [{query}] 0] function")
        if not text:
            return None
        try:
            tree = parse_function(text)
        except ValueError as error:
            sys.exit(f"scan: {master.getName()}/{pin}: {error}")
        names = set(re.findall(r"[A-Za-z_]\w*", text))
        if any(pins.get(name) != "INPUT" for name in names):
            return None
        trees[pin] = tree
    return trees


def read_netlist():
    """Collect every cell's master and pin nets, every net's driver and the function of
    every combinational master."""
    functions = {}
    cells = {}
    drivers = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in functions:
            functions[master.getName()] = cell_function(master)
        pins = {}
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or not (term.isInputSignal() or term.isOutputSignal()):
                continue
            pins[term.getMTerm().getName()] = net.getId()
            if term.isOutputSignal():
                drivers[net.getId()] = (inst.getId(), term.getMTerm().getName())
        cells[inst.getId()] = (inst, master.getName(), pins)
    for bterm in block.getBTerms():
        if bterm.getIoType() == "INPUT" and bterm.getNet() is not None:
            drivers[bterm.getNet().getId()] = (None, bterm.getName())
    return functions, cells, drivers


def net_values(functions, cells, drivers, port_values, held):
    """Return a function that gives a net's value, with the given ports and register
    outputs fixed and every other register, macro and port unknown."""
    memo = {}
    visiting = set()

    def value(net_id):
        stack = [net_id]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = drivers.get(current)
            if source is None or source[0] is None:
                memo[current] = port_values.get(source[1]) if source else None
                stack.pop()
                continue
            cell_id, pin = source
            _, master, pins = cells[cell_id]
            trees = functions[master]
            if trees is None or pin not in trees:
                memo[current] = held.get((cell_id, pin))
                stack.pop()
                continue

            # Evaluate the inputs first; a combinational loop reads as unknown
            pending = [net for name, net in pins.items()
                       if name not in trees and net not in memo and net not in visiting]
            if pending:
                visiting.add(current)
                stack += pending
                continue
            inputs = {name: memo.get(net) for name, net in pins.items() if name not in trees}
            memo[current] = evaluate(trees[pin], inputs)
            visiting.discard(current)
            stack.pop()
        return memo[net_id]

    return value


def known_after_reset():
    """Find the flops that the resets clear by their second clock edge in functional mode,
    and that stay known once the resets are released while the ports carry known values.

    A flop stays known when its D input and the enables of the clock gates above it
    depend only on ports and on flops that stay known."""
    print("scan: finding the flops that the resets clear")
    functions, cells, drivers = read_netlist()
    asserted = dict.fromkeys(reset_ports, 0) | {"scan_en": 0}
    released = dict.fromkeys(reset_ports, 1) | {"scan_en": 0}

    # The reset synchronizers take the resets asynchronously, and hold the opposite
    # level once the resets are released
    by_ports = net_values(functions, cells, drivers, asserted, {})
    held = {}
    asynchronous = set()
    for cell_id, (_, master, pins) in cells.items():
        if functions[master] is None and ("RESETN" in pins or "SETN" in pins):
            asynchronous.add(cell_id)
            if by_ports(pins.get("RESETN")) == 0:
                held[(cell_id, "QN")] = 1
            elif by_ports(pins.get("SETN")) == 0:
                held[(cell_id, "QN")] = 0

    # An edge-asserted synchronizer's second stage takes the first stage's level at the
    # first edge in reset, and the registers behind it clear at the second
    first_edge = net_values(functions, cells, drivers, asserted, dict(held))
    for cell_id in sorted(asynchronous):
        pins = cells[cell_id][2]
        if (cell_id, "QN") not in held and first_edge(pins.get("D")) is not None:
            held[(cell_id, "QN")] = 1 - first_edge(pins.get("D"))
    during = net_values(functions, cells, drivers, asserted, held)
    after = net_values(functions, cells, drivers, released,
                       {key: 1 - value for key, value in held.items()})

    def clock_gates(pins):
        net = pins.get("CLK")
        gates = []
        for _ in range(64):
            source = drivers.get(net)
            if source is None:
                return None
            if source[0] is None:
                return gates
            gate_pins = cells[source[0]][2]
            master = cells[source[0]][1]
            if master.startswith("ICG"):
                gates.append(gate_pins)
                net = gate_pins.get("CLK")
            elif re.match(r"(BUF|HB|INV)", master):
                net = gate_pins.get("A")
            else:
                return None
        return None

    # Registers that the reset sets to a constant
    cleared = set()
    roots = {}
    registers = 0
    for cell_id, (_, master, pins) in cells.items():
        if functions[master] is not None or "D" not in pins or "CLK" not in pins or cell_id in asynchronous:
            continue
        registers += 1
        gates = clock_gates(pins)
        if gates is None:
            continue
        roots[cell_id] = [pins["D"]] + [net for gate in gates for net in (gate.get("ENA"), gate.get("SE"))]
        if "SE" in pins:
            roots[cell_id].append(pins["SE"])
        enabled = all(during(gate.get("ENA")) == 1 or during(gate.get("SE")) == 1 for gate in gates)
        if enabled and during(pins["D"]) is not None and ("SE" not in pins or during(pins["SE"]) == 0):
            cleared.add(cell_id)

    def unknown_source(nets, known):
        stack = [net for net in nets if net is not None]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or after(net) is not None:
                continue
            seen.add(net)
            source = drivers.get(net)
            if source is None:
                return net
            if source[0] is None:
                continue
            _, master, pins = cells[source[0]]
            trees = functions[master]
            if trees is not None and source[1] in trees:
                stack += [input_net for name, input_net in pins.items() if name not in trees]
            elif source[0] not in known:
                return source[0]
        return None

    # Drop the flops that an unknown register, macro or undriven net reaches after reset
    known = set(cleared)
    rounds = 0
    changed = True
    while changed:
        changed = False
        rounds += 1
        for cell_id in sorted(known):
            if unknown_source(roots[cell_id], known) is not None:
                known.discard(cell_id)
                changed = True
    print(f"scan: {len(cleared)} of {registers} registers cleared by the resets, "
          f"{len(known)} stay known after them ({rounds} rounds)")
    return ({cells[cell_id][0].getName() for cell_id in cleared},
            {cells[cell_id][0].getName() for cell_id in known})


def leaf(flop):
    """Name the buffer or clock gate that drives a flop's clock pin."""
    net = flop.findITerm("CLK").getNet()
    source = driver(net) if net is not None else None
    if source is None:
        return net.getName() if net is not None else ""
    return source.getInst().getName()


def chain_figures(index, chain):
    """Count a chain's leaves and leaf changes, and estimate its scan wire in um."""
    leaves = [leaf(flop) for flop in chain]
    changes = sum(1 for left, right in zip(leaves, leaves[1:]) if left != right)
    points = [port_center(f"scan_in[{index}]")] + [center(flop) for flop in chain]
    points.append(port_center(f"scan_out[{index}]"))
    wire = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
    return len(set(leaves)), changes, wire


def chain_faults(chains, cleared):
    """Check each chain's clock and its last flop."""
    faults = []
    for index, chain in enumerate(chains):
        if not chain:
            faults.append(f"chain {index} is empty")
            continue
        strays = [flop.getName() for flop in chain if clock_port(flop) != chain_clocks[index]]
        if strays:
            faults.append(f"chain {index} reaches {strays[0]} off {chain_clocks[index]}")
        last = chain[-1]
        if is_first_stage(last):
            faults.append(f"chain {index} ends on the synchronizer first stage {last.getName()}")
        elif last.getName() not in cleared:
            faults.append(f"chain {index} ends on {last.getName()}, which the resets do not clear")
    return faults


def end_kind(flop, cleared, known):
    if is_first_stage(flop):
        return "a synchronizer first stage"
    if flop.getName() in known:
        return "cleared by the resets and known after them"
    return "cleared by the resets" if flop.getName() in cleared else "not cleared by the resets"


# Record and check the chains of a finished database
if trace_only:
    records = write_chains()
    cleared, known = known_after_reset()
    chains = [[block.findInst(flop["instance"]) for flop in record["flops"]] for record in records]
    for index, chain in enumerate(chains):
        print(f"scan: chain {index} ends on {chain[-1].getName()}, {end_kind(chain[-1], cleared, known)}")
    faults = chain_faults(chains, cleared)
    for fault in faults:
        print(f"scan: FAIL {fault}")
    if faults:
        sys.exit(f"scan: {len(faults)} chain rules broken")
    print("scan: every chain stays on its clock and ends on a flop that the resets clear")
    sys.exit(0)


def mean_point(flops):
    points = [center(flop) for flop in flops]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def shorten(points, start, end):
    """Reverse stretches of a path from start through points to end while that
    shortens it, and return the new order of the points."""
    order = list(range(len(points)))
    improved = True
    while improved:
        improved = False
        for first in range(len(order) - 1):
            for last in range(first + 1, len(order)):
                before = points[order[first - 1]] if first else start
                after = points[order[last + 1]] if last + 1 < len(order) else end
                old = distance(before, points[order[first]]) + distance(points[order[last]], after)
                new = distance(before, points[order[last]]) + distance(points[order[first]], after)
                if new < old - 1e-6:
                    order[first:last + 1] = order[first:last + 1][::-1]
                    improved = True
    return order


def plan_chain(index, flops, cleared, known):
    """Order a chain leaf by leaf, out from the ports and back, and end it on a flop
    that the resets clear, by preference one that stays known after them."""
    members = defaultdict(list)
    for flop in flops:
        members[leaf(flop)].append(flop)
    runs = [(name, group, mean_point(group)) for name, group in sorted(members.items())]

    def run_place(run):
        return run[2]

    first, second = split(runs, 2, lambda run: angle(run, run_place))
    order = serpentine(first, True, run_place) + serpentine(second, False, run_place)

    # Take the last leaf that holds a suitable end flop to the end of the chain
    end = port_center(f"scan_out[{index}]")
    candidates = []
    for suitable in (known, cleared):
        for position in range(len(order) - 1, -1, -1):
            candidates = [flop for flop in order[position][1]
                          if flop.getName() in suitable and not is_first_stage(flop)]
            if candidates:
                break
        if candidates:
            break
    if not candidates:
        sys.exit(f"scan: chain {index} holds no flop that the resets clear")
    final = order.pop(position)
    last = min(candidates, key=lambda flop: distance(center(flop), end))

    # Shorten the path over the other leaves
    steps = shorten([run[2] for run in order], port_center(f"scan_in[{index}]"), final[2])
    order = [order[step] for step in steps] + [final]

    # Visit each leaf's flops nearest first from where the chain enters it, then
    # shorten that path towards the next leaf
    chain = []
    here = port_center(f"scan_in[{index}]")
    for number, (_, group, _) in enumerate(order):
        target = order[number + 1][2] if number + 1 < len(order) else center(last)
        entry = here
        remaining = [flop for flop in group if flop.getName() != last.getName()]
        visits = []
        while remaining:
            nearest = min(remaining, key=lambda flop: distance(center(flop), here))
            remaining.remove(nearest)
            visits.append(nearest)
            here = center(nearest)
        steps = shorten([center(flop) for flop in visits], entry, target)
        chain += [visits[step] for step in steps]
        if chain:
            here = center(chain[-1])
    chain.append(last)
    return chain


def scan_input_net(index):
    """Find the net that the buffer at scan_in[index] drives."""
    port_net = block.findBTerm(f"scan_in[{index}]").getNet()
    buffers = [term.getInst() for term in port_net.getITerms()
               if term.isInputSignal() and is_buffer(term.getInst().getMaster())]
    if len(buffers) != 1:
        sys.exit(f"scan: scan_in[{index}] drives {len(buffers)} buffers, not one")
    net = buffers[0].findITerm("Y").getNet()
    if net is None:
        sys.exit(f"scan: the buffer at scan_in[{index}] drives nothing")
    return net


def remove_dangling(name):
    """Remove a net left without loads, with the buffers and inverters that fed only it.
    Flop outputs and the buffers at the scan_in ports stay. Returns the cells removed."""
    removed = 0
    net = block.findNet(name)
    while net is not None and not net.getBTerms() and not any(term.isInputSignal() for term in net.getITerms()):
        source = driver(net)
        if source is None:
            odb.dbNet.destroy(net)
            break
        cell = source.getInst()
        if not (is_buffer(cell.getMaster()) or is_inverter(cell.getMaster())):
            break
        upstream = next(term for term in cell.getITerms() if term.isInputSignal()).getNet()
        if upstream is None or upstream.getBTerms():
            break
        odb.dbInst.destroy(cell)
        odb.dbNet.destroy(net)
        removed += 1
        net = upstream
    return removed


def reorder_chains():
    # Trace the chains as the placement stage stitched them
    old_chains = [[flop for flop, _ in trace(index)[0]] for index in range(chain_count)]
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    if scan_flops != sum(len(chain) for chain in old_chains):
        sys.exit(f"scan: {scan_flops} scan flops, but {sum(len(chain) for chain in old_chains)} on the chains")
    cleared, known = known_after_reset()
    for fault in chain_faults(old_chains, cleared):
        print(f"scan: as found, {fault}")
    before = [chain_figures(index, chain) for index, chain in enumerate(old_chains)]

    # Split the core flops into sectors around the ports, a leaf at a time, so that
    # only the leaves on a sector's border are shared
    core = [flop for chain in old_chains[:core_chains] for flop in chain]
    leaves = {flop.getName(): leaf(flop) for flop in core}
    groups = defaultdict(list)
    for flop in core:
        groups[leaves[flop.getName()]].append(flop)
    leaf_angles = {name: angle(group, mean_point) for name, group in groups.items()}
    sectors = split(core, core_chains,
                    lambda flop: (leaf_angles[leaves[flop.getName()]], leaves[flop.getName()], angle(flop)))
    chains = [plan_chain(index, sector, cleared, known) for index, sector in enumerate(sectors)]
    chains += [plan_chain(index, old_chains[index], cleared, known) for index in range(core_chains, chain_count)]
    faults = chain_faults(chains, cleared)
    if faults:
        sys.exit(f"scan: planned {faults[0]}")

    # Take the old chains apart and remove what fed only their scan inputs
    loose = set()
    for chain in old_chains:
        for flop in chain:
            term = flop.findITerm("SI")
            loose.add(term.getNet().getName())
            term.disconnect()
    outputs = [output_driver(index) for index in range(chain_count)]
    for term in outputs:
        loose.add(term.getNet().getName())
        term.disconnect()
    removed = sum(remove_dangling(name) for name in sorted(loose))
    print(f"scan: old chains taken apart, {removed} buffers and inverters removed")

    # Stitch: scan_in, SI, QN, ..., QN, scan_out
    for index, chain in enumerate(chains):
        net = scan_input_net(index)
        for flop in chain:
            flop.findITerm("SI").connect(net)
            name = f"scan_stage_{index}_{flop.getId()}"
            net = flop.findITerm("QN").getNet()
            if net is None:
                net = odb.dbNet.create(block, name)
                flop.findITerm("QN").connect(net)
            elif net.getName().startswith("scan_stage_") and net.getName() != name:
                net.rename(name)
        outputs[index].connect(net)

    # Check the chains as built, and record them for the flush simulation
    records = write_chains()
    for index, (record, chain) in enumerate(zip(records, chains)):
        if [flop["instance"] for flop in record["flops"]] != [flop.getName() for flop in chain]:
            sys.exit(f"scan: chain {index} as traced differs from the chain as planned")
    faults = chain_faults([[block.findInst(flop["instance"]) for flop in record["flops"]] for record in records],
                          cleared)
    for fault in faults:
        print(f"scan: FAIL {fault}")
    if faults:
        sys.exit(f"scan: {len(faults)} chain rules broken")

    print(f"scan: {'chain':>5} {'clock':<9} {'length':>13} {'leaves':>11} {'leaf changes':>13} {'wire um':>15}")
    for index, chain in enumerate(chains):
        leaves_before, changes_before, wire_before = before[index]
        leaves_after, changes_after, wire_after = chain_figures(index, chain)
        print(f"scan: {index:>5} {chain_clocks[index]:<9} {len(old_chains[index]):>6} {len(chain):>6} "
              f"{leaves_before:>5} {leaves_after:>5} {changes_before:>6} {changes_after:>6} "
              f"{wire_before:>7.0f} {wire_after:>7.0f}")
        end = port_center(f"scan_out[{index}]")
        print(f"scan: chain {index} ends on {chain[-1].getName()}, {end_kind(chain[-1], cleared, known)}, "
              f"{abs(center(chain[-1])[0] - end[0]) + abs(center(chain[-1])[1] - end[1]):.0f} um from scan_out")

    # Hold the built clock tree while the new scan nets are repaired
    clock_nets = {}
    for inst in block.getInsts():
        term = inst.findITerm("CLK") or inst.findITerm("clk")
        net = term.getNet() if term is not None else None
        while net is not None and net.getId() not in clock_nets and not net.getBTerms():
            clock_nets[net.getId()] = net
            source = driver(net)
            if source is None:
                break
            cell = source.getInst()
            inputs = [term for term in cell.getITerms()
                      if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
            net = inputs[0].getNet() if inputs else None
        if net is not None and net.getBTerms():
            clock_nets[net.getId()] = net
    held = [net for net in clock_nets.values() if not net.isDoNotTouch()]
    for net in held:
        net.setDoNotTouch(True)
    print(f"scan: {len(held)} clock nets held")
    design.evalTclString(f"""
read_sdc {flow_dir}/flow.sdc
source {flow_dir}/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \\
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
""")
    for net in held:
        net.setDoNotTouch(False)
    design.evalTclString("""
detailed_placement
check_placement -verbose
global_connect
""")
    design.writeDb(target_db)
    print(f"scan: wrote {target_db}")


if reorder:
    reorder_chains()
    sys.exit(0)

# Sort the scan flops by clock
flops = {"core_clk": [], "mi_clk": [], "pclk": []}
others = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    if inst.findITerm("SI").getNet() is not None:
        sys.exit(f"scan: {inst.getName()} is already stitched")
    port = clock_port(inst)
    if port in flops:
        flops[port].append(inst)
    else:
        others.append(inst.getName())
if others:
    sys.exit(f"scan: {len(others)} scan flops on no chain clock, first {others[0]}")
print("scan: " + ", ".join(f"{len(flops[clock])} on {clock}" for clock in flops))

def route(sector):
    first, second = split(sector, 2, angle)
    order = serpentine(first, True) + serpentine(second, False)

    # Move a synchronizer's first stage off the end of the chain, where its
    # output would also reach a port
    if is_first_stage(order[-1]):
        last = next(position for position in range(len(order) - 1, -1, -1)
                    if not is_first_stage(order[position]))
        order.append(order.pop(last))
    return order


chains = [route(sector) for sector in split(flops["core_clk"], core_chains, angle)]
chains.append(route(flops["mi_clk"]))
chains.append(route(flops["pclk"]))
for index, chain in enumerate(chains):
    if is_first_stage(chain[-1]):
        sys.exit(f"scan: chain {index} ends on {chain[-1].getName()}")

# Buffer each scan input at its pin
input_buffer_master = env["SCAN_INPUT_BUFFER"]
buffer_master = db.findMaster(input_buffer_master)
if buffer_master is None:
    sys.exit(f"scan: no cell {input_buffer_master}")


def buffered_input(index):
    port_net = block.findBTerm(f"scan_in[{index}]").getNet()
    x, y = port_center(f"scan_in[{index}]")
    buffer = odb.dbInst.create(block, buffer_master, f"scan_input_{index}")
    net = odb.dbNet.create(block, f"scan_in_{index}_buffered")
    buffer.findITerm("A").connect(port_net)
    buffer.findITerm("Y").connect(net)
    width = buffer_master.getWidth()
    buffer.setLocation(int(x * dbu) - width // 2, block.getCoreArea().yMax() - buffer_master.getHeight())
    buffer.setPlacementStatus("PLACED")
    return net


# Stitch: scan_in, SI, QN, ..., QN, scan_out
ties = set()
wire_length = []
for index, chain in enumerate(chains):
    net = buffered_input(index)
    previous = port_center(f"scan_in[{index}]")
    length = 0.0
    for flop in chain:
        flop.findITerm("SI").connect(net)
        here = center(flop)
        length += abs(here[0] - previous[0]) + abs(here[1] - previous[1])
        previous = here
        net = flop.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet.create(block, f"scan_stage_{index}_{flop.getId()}")
            flop.findITerm("QN").connect(net)
    output = output_driver(index)
    tie_net = output.getNet()
    if tie_net is not None:
        tie = driver(tie_net)
        if tie is None or not tie.getInst().getMaster().getName().startswith("TIE"):
            sys.exit(f"scan: scan_out[{index}] is not tied")
        ties.add(tie.getInst().getName())
        output.disconnect()
    output.connect(net)
    end = port_center(f"scan_out[{index}]")
    length += abs(end[0] - previous[0]) + abs(end[1] - previous[1])
    wire_length.append(length)
    print(f"scan: chain {index} stitched, {len(chain)} flops, about {length:.0f} um of scan wire")

# Remove ties left without a load, in name order: a set iterates in string
# hash order, which differs from process to process, and the order in which
# instances are destroyed sets the ids that later stages' new cells get
for name in sorted(ties):
    tie = block.findInst(name)
    output = next(term for term in tie.getITerms() if term.isOutputSignal())
    net = output.getNet()
    if net is not None and any(term.isInputSignal() for term in net.getITerms()):
        continue
    odb.dbInst.destroy(tie)
    if net is not None:
        odb.dbNet.destroy(net)
    print(f"scan: removed tie {name}")

# Check the chains as built, and record them for the flush simulation
records = write_chains()
for index, (record, chain) in enumerate(zip(records, chains)):
    if [flop["instance"] for flop in record["flops"]] != [flop.getName() for flop in chain]:
        sys.exit(f"scan: chain {index} as traced differs from the chain as stitched")

# Repair the new nets and legalize the input buffers
design.evalTclString(f"""
read_sdc {flow_dir}/flow.sdc
source {flow_dir}/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \\
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect
""")

design.writeDb(target_db)
print(f"scan: wrote {target_db}")
