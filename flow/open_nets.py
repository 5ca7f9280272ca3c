"""List the nets whose extracted wires do not join all their pins.

Reads a SPEF written by the extraction stage (flow/extract.tcl) and writes one net name a line, for every net whose
resistor network leaves its pins in more than one connected group. A net without a resistor section, or a file
without nets, stops the script with an error rather than counting as connected.
"""
import re
import sys


def open_nets(path):
    text = open(path).read()
    first = text.find("*D_NET")
    if first < 0:
        sys.exit(f"open_nets: no *D_NET in {path}")
    names = {}
    for line in text[:first].splitlines():
        match = re.match(r"\*(\d+) (\S+)$", line)
        if match:
            names["*" + match.group(1)] = match.group(2)
    found = []
    count = 0
    for section in text[first:].split("*D_NET ")[1:]:
        count += 1
        name = section.split(None, 1)[0]
        if "*CONN" not in section or "*END" not in section:
            sys.exit(f"open_nets: net {name} has no *CONN or *END section")
        conn = section[section.index("*CONN"):]
        conn = conn[:re.search(r"\n\*(CAP|RES|END)", conn).start()]
        pins = [line.split()[1] for line in conn.splitlines() if line.startswith(("*I ", "*P "))]
        parent = {}

        def root(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        if "*RES" in section:
            body = section[section.index("*RES"):section.index("*END")]
            for line in body.splitlines()[1:]:
                fields = line.split()
                if len(fields) >= 4:
                    parent[root(fields[1])] = root(fields[2])
        elif len(pins) > 1:
            sys.exit(f"open_nets: net {name} has {len(pins)} pins and no *RES section")
        groups = {root(pin) for pin in pins}
        if len(groups) > 1:
            found.append(names.get(name, name))
    if count == 0:
        sys.exit(f"open_nets: no nets read from {path}")
    return count, found


if __name__ == "__main__":
    spef, out = sys.argv[1], sys.argv[2]
    count, found = open_nets(spef)
    with open(out, "w") as handle:
        handle.writelines(name + "\n" for name in found)
    print(f"open_nets: {len(found)} of {count} nets open in {spef}: {' '.join(found)}")
