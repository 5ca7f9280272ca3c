#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\S")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def netlist_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# NETLIST READING
class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = {}
        self.scan_loads = defaultdict(list)
        self.buffer_loads = defaultdict(list)
        self.alias_loads = defaultdict(list)
        statements = self.statements(path.read_text())
        for words in statements:
            if words[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
                continue
            if words[0] == "assign":
                equals = words.index("=")
                self.alias_loads["".join(words[equals + 1:])].append("".join(words[1:equals]))
                continue
            self.instance(words)

    @staticmethod
    def statements(text):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        words = []
        for match in TOKEN.finditer(text):
            token = match.group()
            if token == ";":
                if words:
                    yield words
                words = []
            elif token == "endmodule":
                yield [token]
            else:
                words.append(plain(token) if token.startswith("\\") else re.sub(r"\s", "", token))

    def instance(self, words):
        master, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                depth = 1
                net = []
                position += 3
                while depth:
                    if words[position] == "(":
                        depth += 1
                    elif words[position] == ")":
                        depth -= 1
                    if depth:
                        net.append(words[position])
                    position += 1
                pins[pin] = "".join(net)
            else:
                position += 1
        self.master[name] = master
        self.pins[name] = pins
        if SCAN_FLOP.match(master) and "SCD" in pins:
            self.scan_loads[pins["SCD"]].append(name)
        elif BUFFER.match(master) and "A" in pins:
            self.buffer_loads[pins["A"]].append(name)

    def scan_flops(self):
        return [name for name, master in self.master.items() if SCAN_FLOP.match(master)]

    def reach(self, net):
        """Scan data inputs and nets reached from a net through buffers and assignments."""
        flops, nets, pending = [], set(), [net]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            flops += self.scan_loads.get(net, [])
            pending += [self.pins[buffer]["X"] for buffer in self.buffer_loads.get(net, []) if "X" in self.pins[buffer]]
            pending += self.alias_loads.get(net, [])
        return flops, nets


# CHAIN TRACING
def trace(netlist, scan_in, scan_out):
    linked = []
    flops, nets = netlist.reach(scan_in)
    while True:
        if len(flops) > 1:
            return linked, f"{len(flops)} scan inputs after position {len(linked)}: {', '.join(sorted(flops)[:4])}"
        if not flops:
            if scan_out in nets:
                return linked, None
            ports = sorted(net for net in nets if net.startswith("scan_out["))
            return linked, f"the path ends after position {len(linked)} at {', '.join(ports) or 'no scan_out port'}"
        if scan_out in nets:
            return linked, f"{scan_out} is reached before the end, at position {len(linked)}"
        flop = flops[0]
        if flop in linked:
            return linked, f"{flop} closes a loop at position {len(linked)}"
        linked.append(flop)
        flops, nets = netlist.reach(netlist.pins[flop].get("Q", ""))


def links(arguments):
    netlist = Netlist(arguments.netlist)
    chains = json.loads(arguments.chains.read_text())["chains"]
    failures = 0
    lines = []
    for chain in chains:
        listed = [netlist_name(name) for name in chain["flops"]]
        linked, problem = trace(netlist, chain["scan_in"], chain["scan_out"])
        if problem is None and linked != listed:
            first = next((index for index, pair in enumerate(zip(linked, listed)) if pair[0] != pair[1]),
                         min(len(linked), len(listed)))
            problem = f"the order differs from the chain file at position {first}"
        verdict = "ok" if problem is None else "FAIL " + problem
        failures += problem is not None
        print(f"SCAN LINKS chain {chain['chain']} ({chain['clock']}): {len(listed)} in the file, "
              f"{len(linked)} linked, {verdict}")
        lines.append(f"+length{chain['chain']}={len(listed)}")

    on_chains = sum(len(chain["flops"]) for chain in chains)
    in_netlist = len(netlist.scan_flops())
    if on_chains != in_netlist:
        failures += 1
        print(f"SCAN LINKS FAIL {in_netlist} scan flops in the netlist, {on_chains} on the chains")
    else:
        print(f"SCAN LINKS {in_netlist} scan flops in the netlist, all on the chains")
    if len(chains) != arguments.count:
        failures += 1
        print(f"SCAN LINKS FAIL {len(chains)} chains in the file, {arguments.count} expected")

    arguments.lengths.write_text("\n".join(lines) + "\n")
    print("SCAN LINKS PASS" if failures == 0 else f"SCAN LINKS FAIL, {failures} found")
    return 1 if failures else 0


# BROKEN NETLIST
# Two scan data connections are exchanged in the text, so the rest of the netlist stays byte for byte the same.
def swap(arguments):
    chains = {chain["chain"]: chain for chain in json.loads(arguments.chains.read_text())["chains"]}
    names = []
    for chain, position in ((arguments.first, arguments.position), (arguments.second, arguments.position)):
        names.append(netlist_name(chains[chain]["flops"][position]))
    text = arguments.netlist.read_text()
    spans = []
    for name in names:
        head = re.search(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s*\(", text, flags=re.M)
        if head is None:
            sys.exit(f"scan_chains: {name} is not in {arguments.netlist}")
        pin = re.compile(r"\.SCD\(([^()]*)\)").search(text, head.end(), text.index(";", head.end()))
        if pin is None:
            sys.exit(f"scan_chains: {name} has no SCD connection")
        spans.append(pin.span(1))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first_net, second_net = text[first_start:first_end], text[second_start:second_end]
    if first_net == second_net:
        sys.exit("scan_chains: both flops share one scan data net")
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    arguments.out.write_text(text)
    print(f"scan_chains: SCD of {names[0]} (chain {arguments.first}) and {names[1]} (chain {arguments.second}) "
          f"exchanged at position {arguments.position}")
    return 0


# CELL MODELS
# Icarus evaluates a zero-delay clock tree one buffer at a time, so a flop at the end of a deep branch samples the
# new Q of a flop on a shorter one. The copy of the kit's model gives every flop and latch output a 1 ns delay, so
# each capture sees the value from before the edge.
def cells(arguments):
    text = arguments.source.read_text()
    delayed = set()

    def delay(match):
        module = text.rfind("module ", 0, match.start())
        delayed.add(re.match(r"module\s+(\w+)", text[module:]).group(1))
        return f"{match.group(1)}buf #({arguments.delay}) ({match.group(2)}, {match.group(3)});"

    text = re.sub(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", delay, text, flags=re.M)
    flops = set(re.findall(r"^module\s+(sg13g2_sdf\w+)", text, flags=re.M))
    if not flops or flops - delayed:
        sys.exit(f"scan_chains: no output delay in {', '.join(sorted(flops - delayed)) or 'any scan flop model'}")
    arguments.out.write_text(text)
    print(f"scan_chains: {len(delayed)} flop and latch models with a {arguments.delay} ns output delay")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain links in a netlist and a netlist with a broken chain.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("links", help="trace every chain through the netlist against the chain file")
    check.add_argument("--netlist", type=Path, required=True)
    check.add_argument("--chains", type=Path, required=True)
    check.add_argument("--lengths", type=Path, required=True, help="plusargs for the bench")
    check.add_argument("--count", type=int, default=8)
    check.set_defaults(run=links)

    broken = commands.add_parser("swap", help="exchange the SCD nets of two flops at one position of two chains")
    broken.add_argument("--netlist", type=Path, required=True)
    broken.add_argument("--chains", type=Path, required=True)
    broken.add_argument("--out", type=Path, required=True)
    broken.add_argument("--first", type=int, required=True)
    broken.add_argument("--second", type=int, required=True)
    broken.add_argument("--position", type=int, required=True)
    broken.set_defaults(run=swap)

    models = commands.add_parser("cells", help="copy the cell models with a delay on every flop output")
    models.add_argument("--source", type=Path, required=True)
    models.add_argument("--out", type=Path, required=True)
    models.add_argument("--delay", type=float, default=1.0)
    models.set_defaults(run=cells)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
