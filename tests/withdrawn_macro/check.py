#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
REPLACED = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WRAPPER = "sram_512x64"
ROOT = Path(__file__).absolute().parents[2]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def memory_list(script, folder, sources):
    code, text = run([sys.executable, str(script), "--out", str(folder), *map(str, sources)], folder.with_suffix(".log"))
    if code != 0:
        sys.exit(f"withdrawn-check: the memory list could not be built:\n{text}")
    lists = {}
    for line in (folder / "memory.mk").read_text().splitlines():
        if line.startswith("MEMORY_"):
            key, _, value = line.partition(" = ")
            lists[key] = value.split()
    return lists


def front_end(lists, sources, log):
    script = [f"read_liberty -lib {PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    script += [f"read_liberty -lib {lib}" for lib in lists.get("MEMORY_SLOW_LIB", [])]
    script.append("read_slang --ignore-assertions --top sfn_echo " + " ".join(map(str, sources)))
    script.append("hierarchy -check -top sfn_echo")
    return run(["yosys", "-m", "slang", "-p", "; ".join(script)], log)


def link(lists, wrapper, folder, log):
    netlist = folder / f"{WRAPPER}.v"
    code, text = run(["yosys", "-p", f"read_verilog -sv {wrapper}; hierarchy -top {WRAPPER}; proc; opt_clean; "
                      f"write_verilog -noattr {netlist}"], folder / "wrapper_netlist.log")
    if code != 0:
        return code, "no wrapper netlist:\n" + text
    script = folder / "link.tcl"
    lines = [f"read_lef {PLATFORM}/lef/sg13g2_tech.lef", f"read_lef {PLATFORM}/lef/sg13g2_stdcell.lef"]
    lines += [f"read_lef {lef}" for lef in lists.get("MEMORY_LEF", [])]
    lines += [f"read_liberty {lib}" for lib in lists.get("MEMORY_SLOW_LIB", [])]
    lines += [f"read_verilog {netlist}", f"link_design {WRAPPER}", "puts \"linked [llength [get_cells *]] cells\""]
    script.write_text("\n".join(lines) + "\n")
    return run(["openroad", "-no_init", "-exit", str(script)], log)


def main():
    parser = argparse.ArgumentParser(description="Show that synthesis and floorplanning stop on the withdrawn SRAM.")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--memory-script", type=Path, default=ROOT / "scripts/memory_list.py")
    parser.add_argument("sources", type=Path, nargs="+")
    args = parser.parse_args()

    # RUN-TIME COPIES
    shutil.rmtree(args.work, ignore_errors=True)
    clean = args.work / "clean"
    bad = args.work / "withdrawn"
    for folder in (clean, bad):
        (folder / "rtl").mkdir(parents=True)
        for source in args.sources:
            shutil.copy(source, folder / "rtl" / source.name)
    wrapper = bad / "rtl" / f"{WRAPPER}.sv"
    text, count = re.subn(rf"\b{REPLACED}\b", WITHDRAWN, wrapper.read_text())
    if count != 1:
        sys.exit(f"withdrawn-check: expected one {REPLACED} in {WRAPPER}.sv, found {count}")
    wrapper.write_text(text)

    # CHECKS
    results = []
    for name, folder in (("clean", clean), ("withdrawn", bad)):
        sources = sorted((folder / "rtl").glob("*.sv"))
        lists = memory_list(args.memory_script, folder / "list", sources)
        synth_code, synth_log = front_end(lists, sources, folder / "synthesis.log")
        link_code, link_log = link(lists, folder / "rtl" / f"{WRAPPER}.sv", folder, folder / "link.log")
        if name == "clean":
            results.append(("clean RTL passes synthesis", synth_code == 0, folder / "synthesis.log"))
            results.append(("clean RTL links in floorplanning", link_code == 0 and "linked" in link_log,
                            folder / "link.log"))
        else:
            results.append(("withdrawn macro stops synthesis", synth_code != 0 and WITHDRAWN in synth_log,
                            folder / "synthesis.log"))
            results.append(("withdrawn macro stops floorplanning", link_code != 0 and WITHDRAWN in link_log,
                            folder / "link.log"))
            in_list = any(WITHDRAWN in path for paths in lists.values() for path in paths)
            results.append(("withdrawn macro is not in the memory list", not in_list, folder / "list/memory.mk"))

    for name, passed, log in results:
        print(f"{'PASS' if passed else 'FAIL'} {name} ({log})")
    failed = sum(not passed for _, passed, _ in results)
    print(f"withdrawn-check: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
