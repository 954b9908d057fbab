#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from each scan_in port to its scan_out port."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 9
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")


def fail(message):
    sys.exit(f"trace_chains: {message}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        return name + rest.replace(" ", "")
    return text.replace(" ", "")


def connections(body, where):
    # Pin list of one instance. Escaped names run to the next blank, so they may hold
    # brackets and parentheses.
    pins = {}
    index = 0
    while True:
        index = body.find(".", index)
        if index < 0:
            return pins
        match = re.compile(r"\.(\w+)\s*\(").match(body, index)
        if not match:
            fail(f"unreadable pin list in {where}")
        pin = match.group(1)
        index = match.end()
        depth, start = 1, index
        while depth:
            if index >= len(body):
                fail(f"unbalanced pin {pin} in {where}")
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pins[pin] = body[start:index - 1].strip()


def read_directions(path):
    outputs = defaultdict(set)
    module = None
    for line in strip_comments(open(path).read()).splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            continue
        match = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", line)
        if match and module:
            outputs[module].add(match.group(1))
    if not outputs:
        fail(f"no cell outputs in {path}")
    return outputs


def read_netlist(path, top):
    text = strip_comments(open(path).read())
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    cells = {}
    pins = {}
    aliases = []
    for statement in match.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not assign:
                fail(f"unreadable statement: {statement[:80]}")
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"unreadable statement: {statement[:80]}")
        cell, name, body = instance.groups()
        name = net_name(name)
        cells[name] = cell
        pins[name] = {pin: value for pin, value in connections(body, name).items()}
    return cells, pins, aliases


class Netlist:
    def __init__(self, netlist_path, cells_path, top):
        outputs = read_directions(cells_path)
        self.cells, pins, aliases = read_netlist(netlist_path, top)
        self.loads = defaultdict(list)
        self.drives = {}
        for name, connected in pins.items():
            cell = self.cells[name]
            for pin, value in connected.items():
                if not value or value.startswith("{") or "'" in value:
                    continue
                net = net_name(value)
                if cell in outputs and pin in outputs[cell]:
                    self.drives[(name, pin)] = net
                else:
                    self.loads[net].append((name, pin))
        for target, source in aliases:
            self.loads[source].append(("assign " + target, target))
            self.cells["assign " + target] = "assign"
            self.drives[("assign " + target, target)] = target

    def output(self, name, pin):
        return self.drives.get((name, pin))

    def successors(self, net, invert, chain, seen=None):
        """Scan successors of a net through buffers: flop SCD pins and the chain's scan_out gate."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", name, invert))
            elif re.fullmatch(r"u_scan_out_and_\d+", name) and pin == "B":
                found.append(("end", name, invert))
            elif name == f"u_scan_in_and_{chain}" and pin == "B":
                found += self.successors(self.output(name, "X"), invert, chain, seen)
            elif cell == "assign" or (BUFFER.match(cell) and pin == "A"):
                following = pin if cell == "assign" else self.output(name, "X")
                found += self.successors(following, invert, chain, seen)
            elif INVERTER.match(cell) and pin == "A":
                found += self.successors(self.output(name, "Y"), not invert, chain, seen)
        return found

    def reaches_port(self, net, port, seen=None):
        seen = set() if seen is None else seen
        if net == port:
            return True
        if net is None or net in seen:
            return False
        seen.add(net)
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if cell == "assign":
                following = pin
            elif BUFFER.match(cell) and pin == "A":
                following = self.output(name, "X")
            else:
                continue
            if self.reaches_port(following, port, seen):
                return True
        return False


def trace(netlist, chain):
    flops = []
    net = f"scan_in[{chain}]"
    invert = False
    while True:
        found = netlist.successors(net, invert, chain)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            described = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            fail(f"chain {chain}: after {where} the scan path reaches {described}")
        kind, name, invert = found[0]
        if kind == "end":
            if name != f"u_scan_out_and_{chain}":
                fail(f"chain {chain} ends at {name}")
            if not netlist.reaches_port(netlist.output(name, "X"), f"scan_out[{chain}]"):
                fail(f"chain {chain}: {name} does not reach scan_out[{chain}]")
            return flops, invert
        if name in flops:
            fail(f"chain {chain} loops at {name}")
        flops.append(name)
        net = netlist.output(name, "Q")
        if net is None:
            net = netlist.output(name, "Q_N")
            invert = not invert
        if net is None:
            fail(f"chain {chain}: {name} has no output connected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cells", help="Verilog models of the kit's cells, for pin directions")
    parser.add_argument("--top", default="rainy_avg")
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.cells, args.top)
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    on_chains = set()
    plusargs = []
    for chain in range(CHAINS):
        flops, invert = trace(netlist, chain)
        on_chains.update(flops)
        print(f"chain {chain}: {len(flops)} flops{', inverting' if invert else ''},"
              f" first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={int(invert)}"]
    missing = sorted(scan_flops - on_chains)
    print(f"chains: {len(on_chains)} of {len(scan_flops)} scan flops on the chains")
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:5])}")
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
