import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb
import odb

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
WITHDRAWN = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
PLANNED = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 4, "RM_IHPSG13_1P_512x32_c2_bm_bist": 6}

results = []


def judge(name, passed, seen):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {seen}")


def counts_seen(counts):
    return ", ".join(f"{counts.get(name, 0)} x {name.split('_')[3]}" for name in PLANNED)


# LAYOUT DATABASE
# A DEF is read with the withdrawn macro's LEF from the kit as well, so that an instance of it is counted rather
# than refused by the reader.
def load(path, build):
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
        return db
    memory = (build / "memory.tcl").read_text()
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"]
    lefs += [Path(lef) for lef in re.search(r"^set memory_lef \{(.*)\}$", memory, re.M).group(1).split()]
    lefs += [SRAM_LEF / f"{WITHDRAWN}.lef"]
    for lef in lefs:
        odb.read_lef(db, str(lef))
    if odb.read_def(db.getTech(), str(path)) is None:
        return None
    return db


def check_database(path, build):
    db = load(path, build)
    block = db.getChip().getBlock() if db is not None and db.getChip() is not None else None
    if block is None:
        judge("withdrawn macro in the layout", False, f"{path} could not be read")
        return None
    counts = {}
    for inst in block.getInsts():
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    masters = []
    if path.suffix == ".odb":
        masters = [master.getName() for lib in db.getLibs() for master in lib.getMasters()
                   if master.getName() == WITHDRAWN]
    withdrawn = counts.get(WITHDRAWN, 0)
    libraries = f", {'a' if masters else 'no'} master of it in the libraries" if path.suffix == ".odb" else ""
    judge("withdrawn macro in the layout", withdrawn == 0 and not masters,
          f"{withdrawn} instances of {WITHDRAWN}{libraries}")
    judge("SRAMs in the layout", all(counts.get(name, 0) == count for name, count in PLANNED.items()),
          f"{counts_seen(counts)}, planned 4 x 512x64 and 6 x 512x32")
    return block


# NETLIST
def check_netlist(path):
    text = path.read_text()
    counts = {}
    for master in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M):
        counts[master] = counts.get(master, 0) + 1
    mentions = text.count(WITHDRAWN)
    judge("withdrawn macro in the netlist", mentions == 0,
          f"{counts.get(WITHDRAWN, 0)} instances and {mentions} mentions of {WITHDRAWN}")
    judge("SRAMs in the netlist", all(counts.get(name, 0) == count for name, count in PLANNED.items()),
          f"{counts_seen(counts)}, planned 4 x 512x64 and 6 x 512x32")


# GDS
def check_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        judge("withdrawn macro in the GDS", False, f"{path} could not be read: {error}")
        return
    names = [cell.name for cell in layout.each_cell()]
    withdrawn = [name for name in names if name.startswith(WITHDRAWN[:21])]
    judge("withdrawn macro in the GDS", not withdrawn, f"{len(withdrawn)} cells named {WITHDRAWN[:21]}* {withdrawn[:3]}")
    tops = [cell.name for cell in layout.top_cells()]
    counts = {}
    if tops == ["sfn_echo"]:
        for inst in layout.cell("sfn_echo").each_inst():
            counts[inst.cell.name] = counts.get(inst.cell.name, 0) + inst.size()
    planned = all(counts.get(name, 0) == count for name, count in PLANNED.items())
    judge("SRAMs in the GDS", tops == ["sfn_echo"] and planned,
          f"top cells {tops[:3]}; {counts_seen(counts)} placed in sfn_echo")


# UTILIZATION
# Both figures leave fill and decap cells out. The free core area is the core less the SRAMs and the hard
# placement blockages, merged so that an overlap is not taken off twice.
def check_utilization(block, floorplan, start):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    plan_core = floorplan.getChip().getBlock().getCoreArea()
    same_core = (core.xMin(), core.yMin(), core.xMax(), core.yMax()) == \
        (plan_core.xMin(), plan_core.yMin(), plan_core.xMax(), plan_core.yMax())
    core_area = core.dx() * core.dy()

    standard = macros = 0
    spacers = 0
    taken = kdb.Region()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
            box = inst.getBBox()
            taken.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        elif master.getType() == "CORE_SPACER":
            spacers += 1
        else:
            standard += area
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            taken.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    taken &= kdb.Region(kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    free = core_area - taken.merged().area()

    placed = (standard + macros) / core_area
    density = standard / free if free > 0 else float("inf")
    square = micron * micron
    judge("placed utilization", same_core and placed >= start,
          f"{placed:.4f} of the core ({(standard + macros) / square:,.0f} um2 of cells), "
          f"{placed - start:+.4f} against the floorplan's {start:.4f}; "
          f"core {'as' if same_core else 'not as'} in the floorplan; {spacers} fill and decap cells left out")
    judge("standard-cell density", 0 < density <= 1,
          f"{density:.4f} of the free core area ({standard / square:,.0f} of {free / square:,.0f} um2)")


def floorplan_start(floorplan):
    block = floorplan.getChip().getBlock()
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    return area / (core.dx() * core.dy())


def main():
    parser = argparse.ArgumentParser(description="Hold the final layout to the macro plan and report utilization.")
    parser.add_argument("--layout", type=Path, required=True, help="final database or DEF")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--floorplan", type=Path, required=True, help="database of the floorplan stage")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--utilization", type=float, default=0.52, help="planned starting utilization")
    args = parser.parse_args()

    missing = [str(path) for path in (args.layout, args.netlist, args.gds, args.floorplan) if not path.is_file()]
    if missing:
        judge("inputs", False, f"missing {missing}")
        sys.exit(1)

    check_netlist(args.netlist)
    check_gds(args.gds)
    block = check_database(args.layout, args.build)
    floorplan = odb.dbDatabase.create()
    odb.read_db(floorplan, str(args.floorplan))
    start = floorplan_start(floorplan)
    judge("floorplan utilization", abs(start - args.utilization) <= 0.01,
          f"{start:.4f} at the floorplan, planned {args.utilization}")
    if block is not None:
        check_utilization(block, floorplan, start)

    failed = results.count(False)
    print(f"targets-check: {results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
