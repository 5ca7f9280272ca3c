#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
import textwrap
from pathlib import Path

import odb

CLOCK_PORTS = ("core_clk", "fe_clk", "hclk")
STAGES = ("2_1_floorplan", "2_2_macros", "2_3_scan", "2_4_grid", "3_1_global", "3_2_stitch", "3_3_detail", "4_1_cts",
          "4_2_macro_clock", "4_3_repair", "5_1_grt", "5_2_route", "5_3_eco", "5_4_eco",
          "5_5_eco")
SELDOM = 0.01  # share of cycles with a Q change below which an ungated register counts as seldom loaded
SUBUNITS = {
    "u_correlator": {"u_lane_even": "u_correlator.u_lane_even", "u_lane_odd": "u_correlator.u_lane_odd",
                     "g_signature": "u_correlator.g_signature"},
    "u_accumulator": {"u_derotator": "u_accumulator.u_derotator", "u_control": "u_accumulator.u_control"},
}
PORTS_UNIT = "output ports"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    parts = name.split(".")
    if not parts[0].startswith("u_") or len(parts) < 2:
        fail(f"{name} lies in no unit")
    top = parts[0]
    if top in SUBUNITS:
        child = re.sub(r"\[\d+\]$", "", parts[1])
        return SUBUNITS[top].get(child, f"{top} (rest)")
    return top


def mw(watts):
    return f"{watts * 1e3:.3f}"


def count(value):
    return f"{value:,}"


def table(header, rows, title=None):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


# INPUTS
parser = argparse.ArgumentParser(description="Power by unit, group and clock tree, and cell growth, from a sign-off run")
parser.add_argument("build", type=Path, help="flow build folder of the design (stage databases, synthesis statistics)")
parser.add_argument("signoff", type=Path, help="sign-off run folder of the design (power, activity, layout, report.json)")
parser.add_argument("record", type=Path, help="run record to write")
parser.add_argument("--record-name", default="power-1")
parser.add_argument("--signoff-run", required=True, help="name of the sign-off run, e.g. signoff-12")
parser.add_argument("--layout-run", required=True, help="name of the layout run, e.g. rec-7")
parser.add_argument("--release", help="release that the layout run carries, e.g. 1.0.1")
parser.add_argument("--synthesis-cells", type=int, help="cell count quoted for synthesis, compared with this run's own")
arguments = parser.parse_args()

for path in (arguments.signoff / "report.json", arguments.signoff / "power/instances.tsv",
             arguments.signoff / "activity/activity.tcl", arguments.signoff / "layout/final.odb",
             arguments.build / "1_synth_stat.txt", arguments.build / "2_1_floorplan.log"):
    if not path.is_file():
        fail(f"missing input {path}")

# SIGN-OFF FIGURES
figures = json.loads((arguments.signoff / "report.json").read_text())["figures"]
signoff_groups = {group: figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational", "macro")}
for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "placed_cells", "workload_ns"):
    if key not in figures:
        fail(f"report.json has no figure {key}")

# INSTANCE POWER
power = {}
with open(arguments.signoff / "power/instances.tsv") as handle:
    reader = csv.DictReader(handle, delimiter="\t")
    if reader.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected columns in instances.tsv: {reader.fieldnames}")
    for row in reader:
        power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]),
                                  float(row["total_w"]))

# ACTIVITY
activity = {}
pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
with open(arguments.signoff / "activity/activity.tcl") as handle:
    # The file ends with the loop that applies the table; only its table lines are read.
    for line in handle:
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line.strip())
        if not match:
            fail(f"unparsed activity line: {line.strip()[:120]}")
        activity[plain(match.group(1))] = float(match.group(2))
frequency = {}
for clock in CLOCK_PORTS:
    if clock not in activity:
        fail(f"no activity on clock port {clock}")
    frequency[clock] = activity[clock] / 2

# ROUTED DATABASE
database = odb.dbDatabase.create()
odb.read_db(database, str(arguments.signoff / "layout/final.odb"))
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
cells = {}
fill_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE_SPACER":
        fill_count += 1
        continue
    pins = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins.append((iterm.getMTerm().getName(), iterm.getIoType(), plain(net.getName())))
    cells[plain(inst.getName())] = (master.getName(), master.isBlock(), pins)
wire_length = {}
output_ports = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    wire_length[plain(net.getName())] = wire.getLength() / micron if wire else 0.0
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            output_ports[plain(net.getName())] = plain(bterm.getName())
odb.dbDatabase.destroy(database)

missing = set(cells) - set(power)
if missing:
    fail(f"{len(missing)} cells of the database have no power, e.g. {sorted(missing)[:3]}")
if len(power) != len(cells) + fill_count:
    fail(f"instances.tsv has {len(power)} rows, the database {len(cells)} cells and {fill_count} fill cells")

drivers = {}
loads = collections.defaultdict(list)
for name, (master, is_block, pins) in cells.items():
    for pin, direction, net in pins:
        if direction == "OUTPUT":
            drivers[net] = name
        else:
            loads[net].append((name, pin))


def is_register(name):
    return re.match(r"sg13g2_s?dfrbpq_\d$", cells[name][0]) is not None


def is_gate(name):
    return cells[name][0] == "sg13g2_slgcp_1"


def is_diode(name):
    return cells[name][0] == "sg13g2_antennanp"


def outputs(name):
    return [net for pin, direction, net in cells[name][2] if direction == "OUTPUT"]


registers = [name for name in cells if is_register(name)]
macros = [name for name in cells if cells[name][1]]

# CLOCK NETWORK
# Every clock cell is tagged with its tree and depth and the sinks below it, counted by unit. A macro clock pin counts
# as one sink. Dummy loads and diodes on a clock net take the sinks of the net's driver.
gate_kinds = collections.Counter(re.sub(r"\[\d+\]", "[*]", name) for name in cells if is_gate(name))


def gate_kind(name):
    kind = re.sub(r"\[\d+\]", "[*]", name)
    if gate_kinds[kind] == 1:
        return f"{name.split('.')[0]}.u_*.u_clock_gate"
    return re.sub(r"\.u_cell$", "", kind)


clock_cell = {}  # name -> (tree, depth)
clock_net_tree = {}
sinks_below = {}
register_clock = {}  # name -> (clock, gated, depth, tree)
macro_pin_depth = {}  # (name, pin) -> (depth, tree)
dummy_loads = {}  # name -> net
clock_diodes = {}  # name -> net


def walk(net, clock, tree, depth, gated):
    clock_net_tree[net] = tree
    below = collections.Counter()
    for name, pin in loads[net]:
        if is_register(name):
            if pin != "CLK":
                fail(f"clock net {net} reaches {name}/{pin}")
            register_clock[name] = (clock, gated, depth, tree)
            below[unit_of(name)] += 1
        elif cells[name][1]:
            macro_pin_depth[(name, pin)] = (depth, tree)
            below[unit_of(name)] += 1
        elif is_diode(name):
            clock_diodes[name] = net
        elif not outputs(name):
            if not name.startswith("clkload"):
                fail(f"{name} hangs on clock net {net} without an output")
            dummy_loads[name] = net
        else:
            if name in clock_cell:
                fail(f"clock cell {name} is reached twice")
            if is_gate(name):
                if pin != "CLK":
                    fail(f"clock net {net} reaches {name}/{pin}")
                cell_tree = next_tree = f"{clock} below {gate_kind(name)}"
                next_gated = True
            elif depth == 0 and name == f"clock_input_buffer_{clock}":
                cell_tree = "clock input buffers"
                next_tree = f"{clock} register tree" if clock == "core_clk" else f"{clock} tree"
                next_gated = gated
            elif depth == 0 and re.match(r"macro_clock_\w+_tap_buffer$", name):
                cell_tree = next_tree = f"{clock} macro branches"
                next_gated = gated
            elif depth == 0:
                fail(f"{name} on clock port {clock} is neither its input buffer nor a macro branch tap")
            else:
                cell_tree = next_tree = tree
                next_gated = gated
            clock_cell[name] = (cell_tree, depth + 1)
            sinks_below[name] = collections.Counter()
            for output in outputs(name):
                sinks_below[name] += walk(output, clock, next_tree, depth + 1, next_gated)
            below += sinks_below[name]
    return below


for clock in CLOCK_PORTS:
    walk(clock, clock, "clock input buffers", 0, False)

unclocked = [name for name in registers if name not in register_clock]
if unclocked:
    fail(f"{len(unclocked)} registers on no clock tree, e.g. {unclocked[:3]}")
if len(macro_pin_depth) < len(macros):
    fail(f"{len(macro_pin_depth)} SRAM clock pins on the clock trees for {len(macros)} SRAMs")

# UNIT ATTRIBUTION
# A combinational cell's power is spread equally over the load pins of its output and followed through further
# combinational cells to registers, clock gates, SRAMs and output ports. A diode follows the net it sits on.
share_of = {}
for name in registers + macros:
    share_of[name] = {unit_of(name): 1.0}
for name in clock_cell:
    below = sinks_below[name]
    total = sum(below.values())
    if total == 0:
        fail(f"clock cell {name} has no sink below it")
    share_of[name] = {unit: value / total for unit, value in below.items()}
for name, net in list(dummy_loads.items()) + list(clock_diodes.items()):
    share_of[name] = share_of[drivers[net]]

sys.setrecursionlimit(100000)
in_progress = set()
no_load = []


def net_share(net):
    parts = [cell_share(name) for name, pin in loads[net] if not is_diode(name)]
    if net in output_ports:
        parts.append({PORTS_UNIT: 1.0})
    if not parts:
        return None
    result = collections.defaultdict(float)
    for part in parts:
        for unit, value in part.items():
            result[unit] += value / len(parts)
    return result


def cell_share(name):
    if name in share_of:
        return share_of[name]
    if name in in_progress:
        fail(f"combinational loop through {name}")
    in_progress.add(name)
    parts = [part for part in map(net_share, outputs(name)) if part is not None]
    in_progress.discard(name)
    if not parts:
        no_load.append(name)
        parts = [{"no load": 1.0}]
    result = collections.defaultdict(float)
    for part in parts:
        for unit, value in part.items():
            result[unit] += value / len(parts)
    share_of[name] = dict(result)
    return share_of[name]


for name in cells:
    if is_diode(name) and name not in share_of:
        net = cells[name][2][0][2]
        part = net_share(net)
        if part is None and net in drivers:
            part = cell_share(drivers[net])
        share_of[name] = dict(part) if part else {"no load": 1.0}
    else:
        cell_share(name)

# GROUPS
# The sign-off groups are read from the numbers: SRAMs are macro, registers sequential, and every cell that drives a
# clock net, every clock gate and every dummy load is clock. A diode on a clock net goes with whichever group brings
# the sums closer to sign-off's.
group_of = {}
for name in cells:
    if cells[name][1]:
        group_of[name] = "macro"
    elif name in clock_cell or name in dummy_loads:
        group_of[name] = "clock"
    elif is_register(name):
        group_of[name] = "sequential"
    else:
        group_of[name] = "combinational"


def group_sums(assignment):
    sums = collections.defaultdict(float)
    for name, group in assignment.items():
        sums[group] += power[name][3] * 1e3
    return sums


sums = group_sums(group_of)
diode_group = "combinational"
if clock_diodes:
    trial = dict(group_of)
    trial.update((name, "clock") for name in clock_diodes)
    trial_sums = group_sums(trial)
    if abs(trial_sums["clock"] - signoff_groups["clock"]) < abs(sums["clock"] - signoff_groups["clock"]):
        group_of, sums, diode_group = trial, trial_sums, "clock"
GROUPS = ("clock", "sequential", "combinational", "macro")
fill_power = sum(value[3] for name, value in power.items() if name not in cells) * 1e3
sheet_total = sum(value[3] for value in power.values()) * 1e3

# POWER BY UNIT
unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
for name, group in group_of.items():
    for unit, value in share_of[name].items():
        unit_power[unit][group] += power[name][3] * value
unit_order = sorted(unit_power, key=lambda unit: -sum(unit_power[unit].values()))
unit_rows = []
for unit in unit_order:
    values = [unit_power[unit][group] for group in GROUPS]
    unit_rows.append([f"``{unit}``" if unit.startswith("u_") else unit] + [mw(value) for value in values]
                     + [mw(sum(values)), f"{100 * sum(values) / (sheet_total / 1e3):.1f}"])
unit_rows.append(["total"] + [mw(sum(unit_power[unit][group] for unit in unit_power)) for group in GROUPS]
                 + [mw(sum(sum(unit_power[unit].values()) for unit in unit_power)), "100.0"])

# CLOCK TREES
tree_cells = collections.defaultdict(list)
for name, (tree, depth) in clock_cell.items():
    tree_cells[tree].append(name)
tree_wire = collections.defaultdict(float)
for net, tree in clock_net_tree.items():
    tree_wire[tree] += wire_length.get(net, 0.0)
tree_levels = collections.defaultdict(int)
for name, (clock, gated, depth, tree) in register_clock.items():
    tree_levels[tree] = max(tree_levels[tree], depth)
for (name, pin), (depth, tree) in macro_pin_depth.items():
    if pin == "A_CLK":
        tree_levels[tree] = max(tree_levels[tree], depth)


def tree_key(tree):
    clock = tree.split(" ")[0]
    order = CLOCK_PORTS.index(clock) if clock in CLOCK_PORTS else len(CLOCK_PORTS)
    rank = 2 if " below " in tree else 1 if "macro" in tree else 0
    return (order, rank, tree)


def by_master(names):
    masters = collections.Counter(cells[name][0].replace("sg13g2_", "") for name in names)
    return ", ".join(f"{number:,} {master}" for master, number in sorted(masters.items(), key=lambda item: (-item[1], item[0])))


def power_columns(names):
    return [mw(sum(power[name][index] for name in names)) for index in (0, 1, 3)]


clock_rows = []
for tree in sorted(tree_cells, key=tree_key):
    names = tree_cells[tree]
    levels = str(tree_levels[tree]) if tree in tree_levels else ""
    if " below " in tree:
        clock, kind = tree.split(" below ")
        gates = sum(1 for name in names if is_gate(name))
        label = f"{clock} below {gates} gates ``{kind}``"
    else:
        label = tree
    clock_rows.append([label, by_master(names), levels, f"{tree_wire[tree] / 1e3:.1f}"] + power_columns(names))
dummy_names = sorted(dummy_loads)
clock_rows.append(["dummy loads (``clkload*``)", by_master(dummy_names), "", ""] + power_columns(dummy_names))
if diode_group == "clock":
    clock_rows.append(["antenna diodes on clock nets", by_master(clock_diodes), "", ""]
                      + power_columns(clock_diodes))
clock_group_names = [name for name, group in group_of.items() if group == "clock"]
clock_rows.append(["total", count(len(clock_group_names)), "", f"{sum(tree_wire.values()) / 1e3:.1f}"]
                  + power_columns(clock_group_names))

dummy_masters = collections.defaultdict(list)
for name in dummy_names:
    dummy_masters[cells[name][0]].append(name)
dummy_trees = collections.Counter(clock_net_tree[net] for net in dummy_loads.values())
dummy_rows = [[master.replace("sg13g2_", ""), count(len(names))] + power_columns(names)
              for master, names in sorted(dummy_masters.items(), key=lambda item: -len(item[1]))]

# Leaf buffers drive a register or SRAM clock pin directly.
leaves = [name for name in clock_cell if not is_gate(name) and any(
    is_register(load) or cells[load][1] for net in outputs(name) for load, pin in loads[net])]
leaf_power = sum(power[name][3] for name in leaves) * 1e3
buffer_power = sum(power[name][3] for name in clock_cell if not is_gate(name)) * 1e3
gate_power = sum(power[name][3] for name in clock_cell if is_gate(name)) * 1e3
dummy_power = sum(power[name][3] for name in dummy_names) * 1e3
leaf_sinks = [sum(sinks_below[name].values()) for name in leaves]

# CLOCK POWER PER REGISTER
# Each clock cell's power, with the dummy loads on its output, is shared equally by the sinks below it.
carried = collections.defaultdict(float)
for name in clock_cell:
    carried[name] += power[name][3]
for name, net in dummy_loads.items():
    carried[drivers[net]] += power[name][3]
register_clock_power = {}


def descend(net, above):
    for name, pin in loads[net]:
        if is_register(name):
            register_clock_power[name] = above
        elif name in clock_cell:
            here = above + carried[name] / sum(sinks_below[name].values())
            for output in outputs(name):
                descend(output, here)


for clock in CLOCK_PORTS:
    descend(clock, 0.0)
seldom_registers = [name for name in registers if not register_clock[name][1]
                    and activity[f"{name}.Q"] / frequency[register_clock[name][0]] < SELDOM]
seldom_own = sum(power[name][3] for name in seldom_registers) * 1e3
seldom_clock = sum(register_clock_power[name] for name in seldom_registers) * 1e3
seldom_units = collections.Counter(unit_of(name) for name in seldom_registers)

# REGISTERS BY UNIT
# The share of cycles in which Q changes is a lower bound on the share in which the register loads a new value.
register_units = collections.defaultdict(list)
for name in registers:
    register_units[unit_of(name)].append(name)


def change_share(name):
    return activity[f"{name}.Q"] / frequency[register_clock[name][0]]


def register_row(label, names, clocks):
    gated = sum(1 for name in names if register_clock[name][1])
    seldom = [name for name in names if name in seldom_set]
    seldom_power = sum(power[name][3] + register_clock_power[name] for name in seldom)
    return [label, clocks, count(len(names)), count(gated),
            f"{100 * sum(map(change_share, names)) / len(names):.2f}", count(len(seldom)), mw(seldom_power)]


for name in registers:
    if f"{name}.Q" not in activity:
        fail(f"no activity on {name}.Q")
seldom_set = set(seldom_registers)
register_rows = []
for unit in sorted(register_units, key=lambda unit: -len(register_units[unit])):
    names = register_units[unit]
    clocks = ", ".join(clock for clock in CLOCK_PORTS if any(register_clock[name][0] == clock for name in names))
    register_rows.append(register_row(f"``{unit}``", names, clocks))
register_rows.append(register_row("total", registers, ""))

# SYNTHESIZED CELLS
# As in the synthesis record: the cells of the synthesis statistics, less the ABC buffers that the floorplan removes
# and the SRAMs.
statistics = (arguments.build / "1_synth_stat.txt").read_text()
match = re.search(r"^\s*(\d+)\s+\S+\s+cells$", statistics, re.MULTILINE)
if not match:
    fail("no cell count in 1_synth_stat.txt")
synthesis_cells = int(match.group(1))
synthesis_macros = sum(int(number) for number in re.findall(r"^\s*(\d+)\s+\S+\s+RM_\w+$", statistics, re.MULTILINE))
match = re.search(r"Removed (\d+) buffers", (arguments.build / "2_1_floorplan.log").read_text())
if not match:
    fail("no buffer removal in 2_1_floorplan.log")
abc_buffers = int(match.group(1))
start_cells = synthesis_cells - abc_buffers - synthesis_macros


def stage_cells(path):
    if not path.is_file():
        fail(f"missing stage database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    found = {plain(inst.getName()): inst.getMaster().getName()
             for inst in database.getChip().getBlock().getInsts()
             if inst.getMaster().getType() != "CORE_SPACER" and not inst.getMaster().isBlock()}
    odb.dbDatabase.destroy(database)
    return found


stages = {stage: stage_cells(arguments.build / f"{stage}.odb") for stage in STAGES}
start = stages[STAGES[0]]
if len(start) != start_cells:
    fail(f"{STAGES[0]}.odb holds {len(start)} standard cells, the synthesis statistics give {start_cells}")
final = {name: cells[name][0] for name in cells if not cells[name][1]}
if len(final) != figures["placed_cells"]:
    fail(f"the routed database holds {len(final)} standard cells, sign-off counts {figures['placed_cells']}")
first_stage = {}
for name in final:
    first_stage[name] = next((stage for stage in STAGES if name in stages[stage]), "6_final")

# CELL GROWTH
# Scan buffers are the stitching stage's cells that drive scan pins and scan-out ports alone, through buffers and
# delay cells. The stage's repair also buffered functional nets, and those cells go with design-rule repair.
def drives_scan_only(name, seen=None):
    seen = set() if seen is None else seen
    for net in outputs(name):
        if net in output_ports and not output_ports[net].startswith("scan_out"):
            return False
        for load, pin in loads[net]:
            if is_diode(load) or pin in ("SCD", "SCE") and (is_register(load) or is_gate(load)):
                continue
            if load in seen:
                continue
            seen.add(load)
            if not re.match(r"sg13g2_(buf|dlygate)", cells[load][0]) or not drives_scan_only(load, seen):
                return False
    return True


scan_stage = "3_2_stitch"
growth_kinds = (
    ("clock buffers and dummy loads", lambda name: name in clock_cell or name in dummy_loads),
    ("antenna diodes", lambda name: final[name] == "sg13g2_antennanp"),
    ("tie cells", lambda name: final[name].startswith("sg13g2_tie")),
    ("BIST input buffers", lambda name: re.match(r"bist_input_buffer_\d+$", name)),
    ("BIST read-out buffers", lambda name: re.match(r"bist_read_buffer_\d+$", name)),
    ("scan buffers", lambda name: first_stage[name] == scan_stage and drives_scan_only(name)),
    ("port buffers", lambda name: re.match(r"(input|output)\d+$", name)),
    ("hold buffers", lambda name: re.match(r"hold\d+$", name)),
    ("setup repair buffers", lambda name: re.match(r"rebuffer\d+$", name)),
    ("design-rule repair buffers",
     lambda name: re.match(r"(place|fanout|wire|load_slew|max_cap|max_length)\d+$|eco_drive_", name)),
)


def growth_kind(name, master):
    if name in final:
        for kind, test in growth_kinds:
            if test(name):
                return kind
    elif master.startswith("sg13g2_tie"):
        return "tie cells"
    return "other"


added = collections.defaultdict(list)
for name in sorted(final.keys() - start.keys()):
    added[growth_kind(name, final[name])].append(name)
removed = collections.defaultdict(list)
for name in sorted(start.keys() - final.keys()):
    removed[growth_kind(name, start[name])].append(name)
growth_rows = []
for kind in [kind for kind, test in growth_kinds] + ["other"]:
    if not added[kind] and not removed[kind]:
        continue
    names = added[kind]
    growth_rows.append([kind, count(len(names)), count(len(removed[kind])),
                        count(len(names) - len(removed[kind])), by_master(names)])
net_growth = len(final) - len(start)
if sum(len(names) for names in added.values()) - sum(len(names) for names in removed.values()) != net_growth:
    fail("the growth split does not add up")
growth_rows.append(["total", count(sum(len(names) for names in added.values())),
                    count(sum(len(names) for names in removed.values())), count(net_growth), ""])
other_names = sorted(added["other"]) + sorted(removed["other"])

# RESIZED CELLS
resized = collections.Counter()
for name in start.keys() & final.keys():
    if start[name] != final[name]:
        resized[(start[name], final[name])] += 1
scan_replaced = sum(number for (before, after), number in resized.items()
                    if before.startswith("sg13g2_dfrbpq") and after.startswith("sg13g2_sdfrbpq"))
scan_upsized = sum(number for (before, after), number in resized.items()
                   if before.startswith("sg13g2_dfrbpq") and after == "sg13g2_sdfrbpq_2")
other_resized = sum(resized.values()) - scan_replaced
stitch_repair = [name for name in added["design-rule repair buffers"] if first_stage[name] == scan_stage]


def name_prefix(name):
    prefix = re.split(r"_?[\d\[]", name)[0]
    if "." in prefix:
        return f"{prefix.split('.')[0]}.*"
    for family in ("macro_clock", "clock_input_buffer", "clock_branch_leaf", "clkbuf", "eco_drive"):
        if prefix.startswith(family):
            return f"{family}_*"
    return f"{prefix}*"


def by_prefix(names):
    prefixes = collections.Counter(name_prefix(name) for name in names)
    return ", ".join(f"{number:,} ``{prefix}``" for prefix, number in sorted(prefixes.items(), key=lambda item: (-item[1], item[0])))


for row in growth_rows[:-1]:
    row.insert(4, by_prefix(added[row[0]]))
growth_rows[-1].insert(4, "")

# RECORD
run = arguments.signoff_run
clock_total = sums["clock"]
register_tree = [row for row in clock_rows if row[0] == "core_clk register tree"][0]
gated_trees = {tree: sum(power[name][3] for name in names) * 1e3 for tree, names in tree_cells.items()
               if " below " in tree}
quiet_trees = [tree for tree, value in gated_trees.items() if value < 0.05]
busy_trees = [tree for tree, value in gated_trees.items() if value >= 0.05]
leaf_masters = collections.Counter(cells[name][0] for name in leaves)
leaf_master, leaf_master_count = leaf_masters.most_common(1)[0]
strong_dummies = [name for name in dummy_names if cells[name][0] in ("sg13g2_buf_16", "sg13g2_buf_8")]
strong_dummy_power = sum(power[name][3] for name in strong_dummies) * 1e3
clock_wire = sum(tree_wire.values()) / 1e3
seldom_top = ", ".join(f"``{unit}`` {number:,}" for unit, number in sorted(seldom_units.items(), key=lambda item: (-item[1], item[0]))[:5])
frequency_text = ", ".join(f"{clock} {frequency[clock] / 1e6:.4g} MHz" for clock in CLOCK_PORTS)
group_table = table(["Group", f"{run} (mW)", "Sum of the instances (mW)", "Difference (mW)"],
                    [[group, f"{signoff_groups[group]:.3f}", f"{sums[group]:.3f}",
                      f"{sums[group] - signoff_groups[group]:.1e}"] for group in GROUPS]
                    + [["total", f"{figures['power_mw']:.3f}", f"{sheet_total:.3f}",
                        f"{sheet_total - figures['power_mw']:.1e}"]])
diode_names = ", ".join(f"``{name}``" for name in sorted(clock_diodes))
diode_power = sum(power[name][3] for name in clock_diodes) * 1e3
if diode_group == "clock":
    diode_text = (f"The antenna diode on a clock net ({diode_names}, {diode_power:.1e} mW) is counted as clock, "
                  "since the clock sum is closer to sign-off's with it.")
elif clock_diodes:
    diode_text = (f"The antenna diode on a clock net ({diode_names}, {diode_power:.1e} mW) is not: with it the clock sum "
                  "would move away from sign-off's by that amount, so it stays combinational.")
else:
    diode_text = "No antenna diode sits on a clock net."
no_load_text = ""
if no_load:
    described = []
    for name in sorted(no_load):
        carried_loads = [load for net in outputs(name) for load, pin in loads[net]]
        what = "nothing"
        if carried_loads and all(map(is_diode, carried_loads)):
            what = "only an antenna diode" if len(carried_loads) == 1 else f"only {len(carried_loads)} antenna diodes"
        described.append(f"``{name}`` ({cells[name][0]}, whose output drives {what})")
    no_load_text = f" The row \"no load\" holds {', '.join(described)}, a repair buffer left without a load."
other_text = ""
if other_names:
    other_text = f" The other cells are {', '.join(f'``{name}``' for name in other_names)}."
start_text = f"{start_cells:,}"
if arguments.synthesis_cells and arguments.synthesis_cells != start_cells:
    start_text = (f"{start_cells:,} (the synthesis record's {arguments.synthesis_cells:,} is synth-1's, counted the "
                  f"same way on an earlier netlist)")

layout_text = arguments.layout_run + (f" (release {arguments.release})" if arguments.release else "")
record = f"""Power at the workload
=====================

{arguments.record_name} breaks down the power that {run} reports for the layout of {layout_text}. The
sources are sign-off's per-instance power at the workload ({figures['workload_ns'] / 1e6:.3f} ms of simulation, typical
corner, sign-off's extracted parasitics), sign-off's per-pin activity of the same workload, the routed database that
sign-off exported, and the stage databases and synthesis statistics of {arguments.layout_run}'s build folder. The
figures in the sign-off column of the first table are {run}'s own. Every other figure is derived from the same
per-instance power and activity by ``scripts/power_breakdown.py``, which wrote this record::

    openroad -python -exit scripts/power_breakdown.py build/sfn_echo build/signoff/sfn_echo runs/power.rst \\
      --record-name {arguments.record_name} --signoff-run {run} --layout-run {arguments.layout_run}"""
if arguments.release:
    record += f" --release {arguments.release}"
if arguments.synthesis_cells:
    record += f" \\\n      --synthesis-cells {arguments.synthesis_cells}"
record += f"""

Groups
------

The four groups of the sign-off power check add up exactly from the instance list, once every cell is put in a group.
Our reading of the numbers is that the clock group holds every cell that drives a clock net, the
{sum(1 for name in clock_cell if is_gate(name))} clock gates and the {len(dummy_loads)} dummy loads of the tree
builder, whose outputs are open. {diode_text} Registers are sequential, the SRAMs are macro, and every other cell is
combinational. The {fill_count:,} fill cells draw {fill_power:.3f} mW.

{group_table}
Units
-----

A clock buffer or clock gate is split over the units of the sinks below it, in proportion to their count, and an SRAM
clock pin counts as one sink of its bank's unit. A dummy load or diode on a clock net goes with the net's driver. A
combinational cell is split equally over the load pins of its output, followed through further combinational cells to
the registers, clock gates, SRAMs and output ports that it feeds.{no_load_text}

{table(["Unit", "Clock network (mW)", "Registers (mW)", "Combinational (mW)", "SRAM (mW)", "Total (mW)", "Share (%)"],
       unit_rows)}
Registers
---------

The load share is the transitions per second on Q divided by the register clock's frequency ({frequency_text}, half
the transitions on each clock port). It counts the cycles in which Q changes, which is a lower bound on the cycles in
which the register loads a value. A register is seldom loaded below {100 * SELDOM:.0f}%, and the last column gives the
power of the ungated ones among them: their own, and their share of the clock network above them.

{table(["Unit", "Clock", "Registers", "Behind a clock gate", "Q changes (% of cycles)",
        f"Ungated, Q changes in under {100 * SELDOM:.0f}%", "Their power (mW)"], register_rows)}
Clock trees
-----------

Levels count the cells from the clock pin to the deepest register (to the deepest SRAM clock pin for the macro
branches), the input buffer and the clock gate included. Wire is the routed length of the clock nets that the row's
cells drive. The clock input buffers' row holds the three port nets.

{table(["Tree", "Cells", "Levels", "Wire (mm)", "Internal (mW)", "Switching (mW)", "Total (mW)"], clock_rows)}
The dummy loads by cell:

{table(["Cell", "Count", "Internal (mW)", "Switching (mW)", "Total (mW)"], dummy_rows)}
Of the {len(dummy_loads)} dummy loads, {dummy_trees[f"core_clk register tree"]} hang on the core_clk register tree.
Leaf buffers, those that drive a register or SRAM clock pin, number {len(leaves):,}, of which {leaf_master_count:,} are
{leaf_master}. They draw {leaf_power:.3f} mW, {100 * leaf_power / clock_total:.0f}% of the clock network, and drive
{sum(leaf_sinks) / len(leaf_sinks):.1f} sinks each on average.

Cell growth
-----------

The count starts at {start_text}: the {synthesis_cells:,} cells of this run's synthesis statistics less the
{abc_buffers:,} ABC buffers that the floorplan removes and the {synthesis_macros} SRAMs. It agrees with the floorplan
database. The routed database holds {len(final):,} standard cells besides the SRAMs and the fill, which is sign-off's
placed cell count. Each new cell is put in a row by its function in the routed database first (clock network), then by
its cell or name as the flow's stages give them. Scan buffers are the stitching stage's cells that drive only scan
pins and scan-out ports; the other {len(stitch_repair)} cells of that stage buffer functional nets and count as
design-rule repair.{other_text}

{table(["Kind", "Added", "Removed", "Net", "Names", "Cells"], growth_rows)}
Resizing added no cells. Of the synthesized cells, {scan_replaced:,} flops became scan flops ({scan_upsized} of them
at drive 2) and {other_resized} other cells were resized by repair.

Where the power goes
--------------------

- The clock network draws {clock_total:.3f} mW of {figures['power_mw']:.3f} mW, and the registers
  {sums['sequential']:.3f} mW. The core_clk register tree alone draws {register_tree[-1]} mW.
- Leaf buffers carry {100 * leaf_power / clock_total:.0f}% of the clock power. The tree builder used {leaf_master}
  for {leaf_master_count:,} of {len(leaves):,} leaves with about {sum(leaf_sinks) / len(leaf_sinks):.0f} sinks each. A
  smaller leaf cell (sg13g2_buf_4 or sg13g2_buf_8) is worth a trial, with its skew measured.
- The {len(dummy_loads)} dummy loads draw {dummy_power:.3f} mW, {strong_dummy_power:.3f} mW of it in
  {len(strong_dummies)} sg13g2_buf_16 and sg13g2_buf_8 cells. The tree builder adds dummy loads to even out the load
  of its nets, and a dummy of that size costs the input power of a strong clock buffer at the full clock rate.
- The trees below the clock gates of {len(quiet_trees)} kinds draw under 0.05 mW each, so those gates stay closed
  nearly all the time. The trees below the correlator lanes' site gates draw
  {sum(gated_trees[tree] for tree in busy_trees):.3f} mW together.
- {len(seldom_registers):,} ungated registers change Q in fewer than {100 * SELDOM:.0f}% of their cycles. They draw
  {seldom_own:.3f} mW themselves and carry {seldom_clock:.3f} mW of the clock network above them. The most are in
  {seldom_top}. Clock gates on these banks would save part of that, less the power of the gates and of the trees
  below them.
- Clock nets take {clock_wire:.1f} mm of the {figures['wire_length_um'] / 1e6:.1f} m of routed wire.

Not checked
-----------

- The unit split of combinational power is a rule of this script, not a measurement; sign-off gives power per cell
  only.
- The load share counts Q changes. A register that loads its own value again is not counted, so the share of cycles in
  which the registers load can be higher.
- The power is sign-off's at the typical corner for one workload. No other corner or workload was read.
- No change was tried, so no saving above is measured.
"""


def rewrap(text, width=118):
    blocks = []
    for block in text.split("\n\n"):
        lines = block.split("\n")
        if lines[0].startswith("- "):
            items = []
            for line in lines:
                if line.startswith("- "):
                    items.append(line[2:])
                else:
                    items[-1] += " " + line.strip()
            blocks.append("\n".join(textwrap.fill(item, width, initial_indent="- ", subsequent_indent="  ",
                                                  break_on_hyphens=False, break_long_words=False)
                                    for item in items))
        elif lines[0].startswith((" ", ".. ")) or len(lines) > 1 and set(lines[1]) <= set("=-") or lines[0] == "":
            blocks.append(block)
        else:
            blocks.append(textwrap.fill(" ".join(line.strip() for line in lines), width, break_on_hyphens=False,
                                        break_long_words=False))
    return "\n\n".join(blocks)


arguments.record.write_text(rewrap(record))
print(f"power_breakdown: wrote {arguments.record}")
