import argparse
import collections
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's wells rules alone, with the switches of its main deck that leave the other rule groups out.
SWITCHES = {
    "thr": "1", "threads": "1", "run_mode": "deep", "no_recommended": "false", "no_feol": "true", "no_beol": "true",
    "no_offgrid": "true", "no_angle": "true", "no_pin": "true", "no_forbidden": "true", "tables": "nwell nbulay",
}


def main():
    parser = argparse.ArgumentParser(description="Run the kit's wells rules on a GDS and count the markers.")
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--deck", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--top", default="sfn_echo")
    args = parser.parse_args()

    if not args.gds.is_file():
        sys.exit(f"FAIL wells: {args.gds} is missing")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(args.deck), "-rd", f"input={args.gds}", "-rd", f"report={args.report}",
               "-rd", f"top_cell={args.top}", "-rd", f"topcell={args.top}", "-rd", "log=/dev/null"]
    for name, value in SWITCHES.items():
        command += ["-rd", f"{name}={value}"]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0 or not args.report.is_file():
        print(run.stdout[-2000:], run.stderr[-2000:])
        sys.exit(f"FAIL wells: the deck ended with {run.returncode} and report {args.report.is_file()}")

    root = ElementTree.parse(args.report).getroot()
    if root.find("categories") is None or root.find("items") is None:
        sys.exit(f"FAIL wells: no categories or items in {args.report}")
    markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    for rule, count in sorted(markers.items()):
        print(f"FAIL wells rule {rule}: {count} markers")
    if markers:
        sys.exit(f"wells: {sum(markers.values())} markers in {args.gds}")
    print(f"PASS wells: no marker in {args.gds}")


if __name__ == "__main__":
    main()
