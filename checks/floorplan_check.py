import argparse
import json
import os
import re
import sys
from pathlib import Path

import odb

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
MACRO_NAME = re.compile(r"(u_accumulator|u_extractor|u_pilot_store)[./]g_bank\\?\[(\d)\\?\]\.u_bank[./]u_macro$")
ROLES = {"u_accumulator": "accumulator", "u_extractor": "residual", "u_pilot_store": "pilot"}
WEST_PINS = re.compile(r"^(pilot_.*|fe_clk|fe_rst_n)$")
SOUTH_PINS = re.compile(r"^(ahb_.*|irq|hclk|hresetn|bist_.*|core_clk|core_rst_n|test_mode|scan_.*)$")

results = []


def judge(name, passed, seen):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {seen}")


def load(path, build):
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
        return db
    memory = (build / "memory.tcl").read_text()
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"]
    lefs += re.search(r"^set memory_lef \{(.*)\}$", memory, re.M).group(1).split()
    for lef in lefs:
        odb.read_lef(db, str(lef))
    odb.read_def(db.getTech(), str(path))
    return db


def rect(shape):
    return odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def corners(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def boxes_overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def memories(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = MACRO_NAME.search(inst.getName())
        if not match:
            judge("macro names", False, f"{inst.getName()} is no planned SRAM")
            continue
        found.setdefault(ROLES[match.group(1)], {})[int(match.group(2))] = inst
    return found


# Routed wires as centre-line segments, from the wire's encoding: (layer, x1, y1, x2, y2) for each pair of points on
# a path, and one zero-length segment on the upper layer of each via.
def wire_segments(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if last is not None:
                yield layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)
            last = (x, y)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            top = via.getTopLayer() if via is not None else None
            if top is not None and last is not None:
                layer = top.getName()
                yield layer, last[0], last[1], last[0], last[1]


def segment_in(segment, box):
    _, x1, y1, x2, y2 = segment
    return x1 <= box.xMax() and box.xMin() <= x2 and y1 <= box.yMax() and box.yMin() <= y2


# UTILIZATION
def check_utilization(db, target, tolerance, aspect):
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = area / (core.dx() * core.dy())
    judge("floorplan utilization", abs(utilization - target) <= tolerance,
          f"{utilization:.4f} of a {core.dx() / micron:.2f} x {core.dy() / micron:.2f} um core, planned {target}")
    ratio = core.dx() / core.dy()
    judge("outline aspect", abs(ratio - aspect) <= 0.05, f"{ratio:.3f}, planned {aspect}")


# KEEP-OUT
def check_keepout(block, tech, size):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    keepout = odb.Rect(core.xMax() - size * micron, core.yMax() - size * micron, core.xMax(), core.yMax())
    hard = [b for b in block.getBlockages() if not b.isSoft() and corners(b.getBBox()) == corners(keepout)]
    judge("keep-out placement blockage", len(hard) == 1, f"{len(hard)} hard blockages on the {size} um square")
    layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    used = [layer for layer in layers if layer.getRoutingLevel() <= tech.findLayer("TopMetal1").getRoutingLevel()]
    covered = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if o.getBBox().getTechLayer() is not None and corners(o.getBBox()) == corners(keepout)}
    missing = [layer.getName() for layer in used if layer.getName() not in covered]
    judge("keep-out routing obstructions", not missing, f"missing on {missing}" if missing else "Metal1 to TopMetal1")
    cells = [inst.getName() for inst in block.getInsts() if boxes_overlap(rect(inst.getBBox()), keepout)]
    judge("keep-out cells", not cells, f"{len(cells)} inside {cells[:3]}")
    rows = [row.getName() for row in block.getRows() if boxes_overlap(rect(row.getBBox()), keepout)]
    judge("keep-out rows", not rows, f"{len(rows)} inside")
    straps = 0
    for net in block.getNets():
        for swire in net.getSWires():
            straps += sum(boxes_overlap(rect(sbox), keepout) for sbox in swire.getWires())
    judge("keep-out straps", straps == 0, f"{straps} supply shapes inside")
    wires = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        wires += sum(segment_in(segment, keepout) for segment in wire_segments(wire))
    judge("keep-out wires", wires == 0, f"{wires} signal shapes inside")
    pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
            for box in bpin.getBoxes() if boxes_overlap(rect(box), keepout)]
    judge("keep-out pins", not pins, f"{len(pins)} inside {pins[:3]}")


# PINS
def check_pins(block, banks, clearance):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    channel_low = banks["pilot"][1].getBBox().yMax()
    channel_high = banks["pilot"][0].getBBox().yMin()
    residual_west = min(inst.getBBox().xMin() for inst in banks["residual"].values())
    wrong = []
    signal = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            off = [box.getTechLayer().getName() for box in boxes if box.getTechLayer().getName() != "TopMetal1"]
            if off or not boxes:
                wrong.append(f"{name} supply pin on {off or 'nothing'}")
            continue
        signal += 1
        if len(boxes) != 1:
            wrong.append(f"{name} has {len(boxes)} shapes")
            continue
        box = boxes[0]
        if WEST_PINS.match(name):
            if box.xMin() != die.xMin() or box.yMin() < channel_low or box.yMax() > channel_high:
                wrong.append(f"{name} at ({box.xMin() / micron}, {box.yMin() / micron}), not west beside the pilot store")
        elif SOUTH_PINS.match(name):
            if box.yMin() != die.yMin() or box.xMax() > residual_west - clearance * micron:
                wrong.append(f"{name} at ({box.xMin() / micron}, {box.yMin() / micron}), not south west of the residual banks")
        else:
            wrong.append(f"{name} has no planned side")
    judge("pin sides", not wrong and signal > 0, f"{signal} signal pins; {len(wrong)} misplaced {wrong[:4]}")


# MACROS
def check_macros(block, tech, banks, spacing):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    grid = tech.getManufacturingGrid()
    counts = {role: len(banks.get(role, {})) for role in ("accumulator", "residual", "pilot")}
    judge("macro count", counts == {"accumulator": 4, "residual": 4, "pilot": 2}, str(counts))
    if counts != {"accumulator": 4, "residual": 4, "pilot": 2}:
        return False
    accumulator, residual, pilot = banks["accumulator"], banks["residual"], banks["pilot"]
    box = {(role, bank): inst.getBBox() for role in banks for bank, inst in banks[role].items()}
    orient = {(role, bank): inst.getOrient() for role in banks for bank, inst in banks[role].items()}

    plan = {("accumulator", 0): "R0", ("accumulator", 1): "R0", ("accumulator", 2): "MX", ("accumulator", 3): "MX",
            ("residual", 0): "R0", ("residual", 1): "R0", ("residual", 2): "MX", ("residual", 3): "MX",
            ("pilot", 0): "R0", ("pilot", 1): "MX"}
    wrong = [f"{role}{bank} {orient[(role, bank)]}" for (role, bank), planned in plan.items()
             if orient[(role, bank)] != planned]
    judge("macro orientations", not wrong, f"not as planned: {wrong}" if wrong else "as planned")

    # A bank row at a top or bottom edge may stand off it by less than one Metal3 track (0.42 um), by which the flow
    # moves it so that a track runs through the middle of its pins.
    track = round(0.42 * micron)
    flush = {
        "accumulator top row on the top edge":
            all(0 <= core.yMax() - box[("accumulator", b)].yMax() < track for b in (0, 1)),
        "residual bottom row on the bottom edge":
            all(0 <= box[("residual", b)].yMin() - core.yMin() < track for b in (2, 3)),
        "residual east column on the east edge": all(box[("residual", b)].xMax() == core.xMax() for b in (1, 3)),
        "pilot banks on the west edge": all(box[("pilot", b)].xMin() == core.xMin() for b in (0, 1)),
    }
    for name, passed in flush.items():
        judge(name, passed, "at the edge, within one Metal3 track" if passed else "not at the edge")

    order = {
        "accumulator bank order": box[("accumulator", 0)].xMin() < box[("accumulator", 1)].xMin()
        and box[("accumulator", 2)].xMin() == box[("accumulator", 0)].xMin()
        and box[("accumulator", 3)].xMin() == box[("accumulator", 1)].xMin()
        and box[("accumulator", 2)].yMax() < box[("accumulator", 0)].yMin(),
        "residual bank order": box[("residual", 0)].xMin() < box[("residual", 1)].xMin()
        and box[("residual", 2)].xMin() == box[("residual", 0)].xMin()
        and box[("residual", 3)].xMin() == box[("residual", 1)].xMin()
        and box[("residual", 2)].yMax() < box[("residual", 0)].yMin(),
        "pilot bank order": box[("pilot", 1)].yMax() < box[("pilot", 0)].yMin(),
    }
    for name, passed in order.items():
        judge(name, passed, "bank 0 west or above as planned" if passed else "not as planned")

    gaps = []
    items = list(box.items())
    for i, (first, a) in enumerate(items):
        for second, b in items[i + 1:]:
            dx = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            dy = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            if max(dx, dy) < spacing * micron:
                gaps.append(f"{first[0]}{first[1]}-{second[0]}{second[1]} {max(dx, dy) / micron} um")
    judge("macro spacing", not gaps, f"under {spacing} um: {gaps}" if gaps else f"at least {spacing} um")

    off = [f"{role}{bank}" for (role, bank), b in box.items() if b.xMin() % grid or b.yMin() % grid]
    judge("manufacturing grid", not off, f"off grid: {off}" if off else f"on {grid / micron} um")
    outside = [f"{role}{bank}" for (role, bank), b in box.items()
               if b.xMin() < core.xMin() or b.yMin() < core.yMin() or b.xMax() > core.xMax() or b.yMax() > core.yMax()]
    judge("macros inside the core", not outside, str(outside))
    return True


# LAYERS
def check_layers(block, tech, settings):
    top = tech.findLayer("TopMetal1").getRoutingLevel()
    levels = (settings.getMinRoutingLayer(), settings.getMaxRoutingLayer(), settings.getMinLayerForClock(),
              settings.getMaxLayerForClock())
    judge("routing layers", levels[0] >= 1 and levels[2] >= 1 and levels[1] == top and levels[3] == top,
          f"signal {levels[0]} to {levels[1]}, clock {levels[2]} to {levels[3]}; TopMetal1 is {top}")
    banned = "TopMetal2"
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            shapes += sum(sbox.getTechLayer() is not None and sbox.getTechLayer().getName() == banned
                          for sbox in swire.getWires())
        wire = net.getWire()
        if wire is not None:
            shapes += sum(segment[0] == banned for segment in wire_segments(wire))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            shapes += sum(box.getTechLayer().getName() == banned for box in bpin.getBoxes())
    for obstruction in block.getObstructions():
        layer = obstruction.getBBox().getTechLayer()
        shapes += layer is not None and layer.getName() == banned
    judge("no TopMetal2 shapes", shapes == 0, f"{shapes} on {banned}")


# SCAN
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
REPEATER = re.compile(r"^sg13g2_(buf|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
SYNCHRONISER = re.compile(r"sync[^.]*\.stage\\?\[")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


# The SCD pins and scan_out ports that a net reaches through buffers and delay cells.
def scan_successors(net):
    found = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SCD":
                found.append(inst)
            elif REPEATER.match(master) and output_net(inst) is not None:
                nets.append(output_net(inst))
        found += [bterm.getName() for bterm in net.getBTerms()
                  if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out[")]
    return found


# The ports, or the cells that stop the walk, behind a clock net through buffers, inverters and clock gates.
def clock_sources(net, memo):
    key = net.getId()
    if key in memo:
        return memo[key]
    memo[key] = set()
    source = driver(net)
    if source is None:
        found = {"no driver"}
    elif isinstance(source, odb.dbBTerm):
        found = {source.getName()}
    else:
        inst = source.getInst()
        master = inst.getMaster().getName()
        if REPEATER.match(master) or master.startswith("sg13g2_inv"):
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        elif CLOCK_GATE.match(master):
            inputs = [inst.findITerm("CLK")]
        else:
            inputs = []
        nets = [iterm.getNet() for iterm in inputs if iterm.getNet() is not None]
        found = set().union(*(clock_sources(net, memo) for net in nets)) if nets else {f"{inst.getName()} ({master})"}
    memo[key] = found
    return found


def enable_source(net):
    for _ in range(64):
        source = driver(net)
        if source is None:
            return "no driver"
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        if not REPEATER.match(inst.getMaster().getName()):
            return f"{inst.getName()} ({inst.getMaster().getName()})"
        net = inst.findITerm("A").getNet()
        if net is None:
            return f"{inst.getName()} with an open input"
    return "a loop of buffers"


def trace_chain(block, index):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return [], None, f"scan_in[{index}] is missing or open"
    flops = []
    visited = set()
    net = port.getNet()
    while True:
        successors = scan_successors(net)
        if len(successors) != 1:
            names = [item if isinstance(item, str) else item.getName() for item in successors]
            where = flops[-1].getName() if flops else f"scan_in[{index}]"
            return flops, None, f"{where} reaches {len(successors)} scan inputs {names[:3]}"
        successor = successors[0]
        if isinstance(successor, str):
            return flops, successor, None
        if successor.getId() in visited:
            return flops, None, f"loop back to {successor.getName()}"
        visited.add(successor.getId())
        flops.append(successor)
        net = successor.findITerm("Q").getNet()
        if net is None:
            return flops, None, f"{successor.getName()} has no output net"


def check_scan(block, plan_path):
    masters = [(inst, inst.getMaster().getName()) for inst in block.getInsts()]
    scan = [inst for inst, master in masters if SCAN_FLOP.match(master)]
    plain = sum(bool(PLAIN_FLOP.match(master)) for _, master in masters)
    judge("scan flops", plain == 0 and len(scan) > 0, f"{len(scan)} scan flops, {plain} plain flops")
    try:
        plan = json.loads(plan_path.read_text())["chains"]
    except (OSError, ValueError, KeyError) as error:
        judge("scan plan", False, f"{plan_path} can't be read: {error}")
        return

    # CHAINS
    owner = {}
    twice = []
    memo = {}
    for entry in plan:
        index = entry["chain"]
        flops, end, broken = trace_chain(block, index)
        names = [inst.getName() for inst in flops]
        problems = []
        if broken:
            problems.append(broken)
        elif end != entry["scan_out"] or entry["scan_in"] != f"scan_in[{index}]":
            problems.append(f"ends on {end}, planned {entry['scan_in']} to {entry['scan_out']}")
        if names != entry["flops"]:
            first = next((i for i, (a, b) in enumerate(zip(names, entry["flops"])) if a != b),
                         min(len(names), len(entry["flops"])))
            problems.append(f"order differs from the plan at position {first} ({len(names)} traced, "
                            f"{len(entry['flops'])} planned)")
        for inst in flops:
            if inst.getName() in owner:
                twice.append(inst.getName())
            owner[inst.getName()] = index
        domains = set()
        for inst in flops:
            clock = inst.findITerm("CLK").getNet()
            domains |= clock_sources(clock, memo) if clock is not None else {"open"}
        if domains != {entry["clock"]}:
            problems.append(f"clocked from {sorted(domains)[:3]}, planned {entry['clock']}")
        if flops and SYNCHRONISER.search(flops[-1].getName()):
            problems.append(f"ends on the synchroniser stage {flops[-1].getName()}")
        last = flops[-1].getName() if flops else "nothing"
        judge(f"scan chain {index}", not problems,
              "; ".join(problems) if problems else f"{len(flops)} flops on {entry['clock']} as planned, last {last}")

    # COVERAGE
    outside = [inst.getName() for inst in scan if inst.getName() not in owner]
    ports = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    judge("scan flops in exactly one chain", not outside and not twice and ports == len(plan),
          f"{len(owner)} of {len(scan)} traced, {len(outside)} in no chain {' '.join(outside[:3])}".rstrip()
          + f", {len(twice)} twice; {ports} scan_in ports for {len(plan)} planned chains")

    # SCAN ENABLE
    wrong = {}
    for inst in scan:
        enable = inst.findITerm("SCE").getNet()
        source = enable_source(enable) if enable is not None else "open"
        if source != "scan_en":
            wrong.setdefault(source, []).append(inst.getName())
    judge("scan enable", not wrong,
          f"{sum(map(len, wrong.values()))} SCE pins not from scan_en: "
          + ", ".join(f"{len(names)} from {source}" for source, names in list(wrong.items())[:3])
          if wrong else f"all {len(scan)} SCE pins from scan_en")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan plan.")
    parser.add_argument("--floorplan", type=Path, required=True, help="database of the floorplan stage")
    parser.add_argument("--placed", type=Path, required=True, help="placed database or DEF")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--chains", type=Path, help="chain plan; default scan_chains.json in the build folder")
    parser.add_argument("--utilization", type=float, default=0.52)
    args = parser.parse_args()

    for path in (args.floorplan, args.placed):
        if not path.is_file():
            judge("inputs", False, f"{path} is missing")
            sys.exit(1)
    floorplan = load(args.floorplan, args.build)
    check_utilization(floorplan, args.utilization, 0.01, 1.4)
    db = load(args.placed, args.build)
    block = db.getChip().getBlock()
    tech = db.getTech()
    banks = memories(block)
    check_keepout(block, tech, 250)
    if check_macros(block, tech, banks, 40):
        check_pins(block, banks, 40)
    # The routing layers are the flow's setting, which the floorplan database carries and a DEF does not.
    check_layers(block, tech, floorplan.getChip().getBlock())
    check_scan(block, args.chains or args.build / "scan_chains.json")

    failed = results.count(False)
    print(f"floorplan-check: {results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
