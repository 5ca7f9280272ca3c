import argparse
import json
import re
import sys
from pathlib import Path

import odb

WITHDRAWN = "RM_IHPSG13_1P_2048x64_c2_bm_bist"


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


# SWAPPED SCAN INPUTS
def swap_scan_inputs(block):
    stitched = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")
                       and inst.findITerm("SCD").getNet() is not None), key=lambda inst: inst.getName())
    first = stitched[0]
    second = next(inst for inst in stitched[1:] if inst.findITerm("SCD").getNet() != first.findITerm("SCD").getNet())
    nets = [first.findITerm("SCD").getNet(), second.findITerm("SCD").getNet()]
    for inst in (first, second):
        inst.findITerm("SCD").disconnect()
    first.findITerm("SCD").connect(nets[1])
    second.findITerm("SCD").connect(nets[0])
    return f"SCD of {first.getName()} now on {nets[1].getName()}, of {second.getName()} on {nets[0].getName()}"


# LATE MACRO CLOCK
# The deepest net of the core_clk tree that drives registers arrives about when the registers do, so a macro clock
# pin moved there has no lead.
def late_macro_clock(block):
    depth = {}
    nets = [(block.findBTerm("core_clk").getNet(), 0)]
    while nets:
        net, level = nets.pop()
        depth[net.getName()] = level
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not re.match(r"sg13g2_(buf|inv|s?lgcp)", inst.getMaster().getName()):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append((output.getNet(), level + 1))
    def drives_registers(net):
        return any(iterm.getMTerm().getName() == "CLK" and iterm.getInst().getMaster().getName().startswith("sg13g2_sdf")
                   for iterm in net.getITerms())

    leaves = [block.findNet(name) for name in depth if drives_registers(block.findNet(name))]
    late = max(leaves, key=lambda net: (depth[net.getName()], net.getName()))
    macro = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())[0]
    pin = macro.findITerm("A_CLK")
    was = pin.getNet().getName() if pin.getNet() is not None else "nothing"
    pin.disconnect()
    pin.connect(late)
    return f"{macro.getName()}/A_CLK moved from {was} to {late.getName()}, {depth[late.getName()]} levels deep"


# SCAN CONTROLS
# One scan enable taken from test_mode, the last flop of the last chain renamed to a synchroniser stage, and the
# plan's clock of the chain before it changed, with the plan following the rename.
def scan_controls(block, plan_path, plan_output):
    plan = json.loads(plan_path.read_text())
    chains = plan["chains"]
    flop = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")),
                  key=lambda inst: inst.getName())[0]
    test_mode = block.findBTerm("test_mode").getNet()
    flop.findITerm("SCE").disconnect()
    flop.findITerm("SCE").connect(test_mode)

    last = block.findInst(chains[-1]["flops"][-1])
    stage = "u_spare_sync.stage\\[0\\]$_DFF_PN0_"
    last.rename(stage)
    chains[-1]["flops"][-1] = stage
    was = chains[-2]["clock"]
    chains[-2]["clock"] = next(clock for clock in ("core_clk", "fe_clk") if clock != was)
    plan_output.write_text(json.dumps(plan))
    return (f"SCE of {flop.getName()} on {test_mode.getName()}; chain {chains[-1]['chain']} ends on {stage}; "
            f"chain {chains[-2]['chain']} planned on {chains[-2]['clock']}, not {was}")


# WITHDRAWN MACRO IN A GDS
def withdrawn_gds(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sfn_echo")
    macro = layout.create_cell(WITHDRAWN)
    macro.shapes(layout.layer(189, 4)).insert(kdb.Box(0, 0, 100000, 100000))
    top.insert(kdb.CellInstArray(macro.cell_index(), kdb.Trans()))
    layout.write(str(path))
    return f"{path} holds {WITHDRAWN} under sfn_echo"


# FLOATING NWELL
# Two untapped NWell boxes 1.0 um apart, closer than the 1.8 um that the wells rules allow between different nets.
def floating_nwell(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sfn_echo")
    nwell = layout.layer(31, 0)
    top.shapes(nwell).insert(kdb.Box(0, 0, 10000, 10000))
    top.shapes(nwell).insert(kdb.Box(11000, 0, 21000, 10000))
    layout.write(str(path))
    return f"{path} holds two NWell boxes 1.0 um apart"


# LOWERED BANK
# Accumulator bank 0 moved down by one row (3.78 um): more than the one track that the flush rule allows.
def lowered_bank(block):
    bank = next(inst for inst in block.getInsts() if inst.getMaster().isBlock()
                and re.search(r"u_accumulator.g_bank\\?\[0\\?\]", inst.getName()))
    x, y = bank.getLocation()
    status = bank.getPlacementStatus()
    bank.setPlacementStatus("PLACED")
    bank.setLocation(x, y - 3780)
    bank.setPlacementStatus(status)
    return f"{bank.getName()} moved from y {y} to {y - 3780}"


def main():
    parser = argparse.ArgumentParser(description="Write a spoiled copy of a layout for the checks' failing runs.")
    parser.add_argument("fault", choices=["swap-scan-inputs", "scan-controls", "late-macro-clock", "lowered-bank",
                                                   "withdrawn-gds", "floating-nwell"])
    parser.add_argument("--input", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--plan", type=Path, help="chain plan to spoil along with the database")
    parser.add_argument("--plan-output", type=Path)
    args = parser.parse_args()

    args.output.parent.mkdir(parents=True, exist_ok=True)
    if args.fault == "withdrawn-gds":
        print(withdrawn_gds(args.output))
        return
    if args.fault == "floating-nwell":
        print(floating_nwell(args.output))
        return
    if args.input is None or not args.input.is_file():
        sys.exit(f"faults: input database {args.input} is missing")
    db, block = read(args.input)
    if args.fault == "scan-controls":
        if args.plan is None or args.plan_output is None:
            sys.exit("faults: scan-controls needs --plan and --plan-output")
        change = scan_controls(block, args.plan, args.plan_output)
    elif args.fault == "swap-scan-inputs":
        change = swap_scan_inputs(block)
    elif args.fault == "lowered-bank":
        change = lowered_bank(block)
    else:
        change = late_macro_clock(block)
    odb.write_db(db, str(args.output))
    print(f"faults: {change}")


if __name__ == "__main__":
    main()
