#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_chains.py  Scan chain tracing in a flat netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# ============================================================================
# Chains and cells
# ============================================================================

# Chain numbers of each clock domain, from the specification's modes section
CHAIN_CLOCKS = {chain: "clk_sample" for chain in range(8)}
CHAIN_CLOCKS[8] = "clk_out"
CHAIN_CLOCKS[9] = "clk_ring"

SCAN_FLOP   = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w*_\d+$")
PLAIN_FLOP  = re.compile(r"^sky130_fd_sc_hd__(e)?df\w*_\d+$")
BUFFER      = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER    = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE  = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},.;:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ============================================================================
# Parsing
# ============================================================================

def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


def output_pins(library_files):
    """Output pin names of each cell, from the module headers of the models"""
    outputs = defaultdict(set)
    header = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
    for path in library_files:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for index, (start, module) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            outputs[module] |= set()
            for match in re.finditer(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body):
                outputs[module].add(match.group(1))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.outputs = outputs
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self.parse(open(path).read())
        self.connect()

    def parse(self, text):
        items = tokens(text)
        modules = [index for index, item in enumerate(items) if item == ("name", "module")]
        if len(modules) != 1:
            raise NetlistError(f"expected one flat module, found {len(modules)}")
        index = modules[0] + 2
        while items[index] != ("symbol", ";"):
            index += 1
        index += 1

        while index < len(items):
            kind, value = items[index]
            if value == "endmodule":
                return
            end = index
            while items[end] != ("symbol", ";"):
                end += 1
            statement = items[index:end]
            index = end + 1
            if value in ("input", "output", "inout"):
                self.declare_ports(value, statement[1:])
            elif value in ("wire", "supply0", "supply1", "tri"):
                continue
            elif value == "assign":
                self.assignment(statement[1:])
            else:
                self.instance(statement)
        raise NetlistError("no endmodule")

    def declare_ports(self, direction, statement):
        width = None
        index = 0
        if statement and statement[0] == ("symbol", "["):
            width = (int(statement[1][1]), int(statement[3][1]))
            index = 5
        for kind, value in statement[index:]:
            if kind in ("name", "escaped"):
                if width is None:
                    self.ports[value] = direction
                else:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{value}[{bit}]"] = direction

    def expression(self, items, index):
        """Net names of one connection, most significant first"""
        kind, value = items[index]
        if value == "{":
            nets = []
            index += 1
            while items[index][1] != "}":
                if items[index][1] == ",":
                    index += 1
                    continue
                more, index = self.expression(items, index)
                nets.extend(more)
            return nets, index + 1
        if kind == "constant":
            return [None], index + 1
        if kind in ("name", "escaped"):
            if index + 3 < len(items) and items[index + 1][1] == "[" and items[index + 3][1] == "]":
                return [f"{value}[{items[index + 2][1]}]"], index + 4
            return [value], index + 1
        raise NetlistError(f"cannot read connection '{value}'")

    def assignment(self, statement):
        target, index = self.expression(statement, 0)
        if statement[index][1] != "=":
            raise NetlistError("cannot read an assign statement")
        source, _ = self.expression(statement, index + 1)
        if len(target) != 1 or len(source) != 1:
            raise NetlistError("vector assign statements are not read")
        if source[0] is not None:
            self.aliases[target[0]] = source[0]

    def instance(self, statement):
        cell = statement[0][1]
        name = statement[1][1]
        if statement[2][1] != "(":
            raise NetlistError(f"cannot read instance {name} of {cell}")
        pins = {}
        index = 3
        while index < len(statement) and statement[index][1] != ")":
            if statement[index][1] == ",":
                index += 1
                continue
            if statement[index][1] != ".":
                raise NetlistError(f"{name}: connections by order are not read")
            pin = statement[index + 1][1]
            index += 3
            if statement[index][1] == ")":
                index += 1
                continue
            nets, index = self.expression(statement, index)
            index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.cells[name] = cell
        self.pins[name] = pins

    def root(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        self.port_nets = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.root(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.port_nets[net].append(port)
        for name, pins in self.pins.items():
            cell = self.cells[name]
            if cell not in self.outputs:
                raise NetlistError(f"no model of {cell} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.root(net)
                pins[pin] = net
                if pin.split("[")[0] in self.outputs[cell]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# ============================================================================
# Clock domains
# ============================================================================

def clock_source(netlist, name):
    """Clock port and active edge of a flop, back through buffers and gates"""
    pins = netlist.pins[name]
    rising = "CLK" in pins
    net = pins.get("CLK", pins.get("CLK_N"))
    seen = set()
    while True:
        if net is None or net in seen:
            raise NetlistError(f"{name} has no clock")
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise NetlistError(f"the clock of {name} has no driver")
        stage, pin = driver
        if stage == "port":
            return pin, rising
        cell = netlist.cells[stage]
        if CLOCK_GATE.match(cell):
            net = netlist.pins[stage].get("CLK")
        elif BUFFER.match(cell):
            net = netlist.pins[stage].get("A")
        elif INVERTER.match(cell):
            net = netlist.pins[stage].get("A")
            rising = not rising
        else:
            raise NetlistError(f"the clock of {name} passes {cell} ({stage})")


# ============================================================================
# Tracing
# ============================================================================

def scan_targets(netlist, net):
    """Scan data pins and output ports that a net reaches through buffers,
    with the number of inversions on the way"""
    targets = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_nets.get(net, []):
            if port.startswith("scan_out["):
                targets.append(("port", port, inversions))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                targets.append(("flop", name, inversions))
            elif pin == "A" and BUFFER.match(cell):
                pending.append((netlist.pins[name].get("X"), inversions))
            elif pin == "A" and INVERTER.match(cell):
                pending.append((netlist.pins[name].get("Y"), inversions + 1))
    return targets


def trace(netlist):
    failures = []
    chains = {}
    chained = {}

    flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    plain = [name for name, cell in netlist.cells.items() if PLAIN_FLOP.match(cell)]
    domains = {}
    for name in flops:
        try:
            domains[name] = clock_source(netlist, name)
        except NetlistError as error:
            failures.append(str(error))

    for chain, clock in CHAIN_CLOCKS.items():
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            failures.append(f"chain {chain}: no port {port}")
            continue
        net = netlist.root(port)
        members = []
        inversions = 0
        crossed = False
        last = port
        while True:
            targets = scan_targets(netlist, net)
            if not targets:
                failures.append(f"chain {chain} ({clock}) is broken after {last}: "
                                f"its output reaches no scan data pin or scan_out port")
                break
            if len(targets) > 1:
                listed = ", ".join(target for _, target, _ in targets[:3])
                failures.append(f"chain {chain} ({clock}) branches after {last} to {listed}")
                break
            kind, target, count = targets[0]
            inversions += count
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ({clock}) ends on {target}")
                elif not members:
                    failures.append(f"chain {chain} ({clock}) holds no flop")
                else:
                    chains[chain] = (clock, members, inversions % 2)
                break
            if target in chained:
                failures.append(f"chain {chain} ({clock}) reaches {target}, "
                                f"already in chain {chained[target]}")
                break
            chained[target] = chain
            members.append(target)
            source = domains.get(target)
            if source is not None and source != (clock, True) and not crossed:
                crossed = True
                edge = "rising" if source[1] else "falling"
                failures.append(f"chain {chain} ({clock}) crosses into {source[0]} "
                                f"({edge} edge) at {target}, flop {len(members)}")
            last = target
            net = netlist.pins[target].get("Q")
            if net is None:
                failures.append(f"chain {chain} ({clock}): {target} has no Q connection")
                break

    # Spare flops stand outside the chains by design, and the spare check
    # covers their scan pins
    unchained = [name for name in flops if name not in chained and not name.startswith("spare_")]
    if unchained:
        failures.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    if plain:
        failures.append(f"{len(plain)} flops without scan, first {plain[0]}")
    return chains, failures, (len(flops), len(chained))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--lengths", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, output_pins(options.library))
        chains, failures, (flop_count, chained_count) = trace(netlist)
    except (NetlistError, OSError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    with open(options.lengths, "w") as lengths:
        for chain in sorted(chains):
            clock, members, inverted = chains[chain]
            lengths.write(f"{chain} {clock} {len(members)} {inverted}\n")
            print(f"scan: chain {chain} {clock:<10} {len(members):5d} flops"
                  f"{'  inverting' if inverted else ''}")
    print(f"scan: {flop_count} scan flops, {chained_count} in chains")

    for failure in failures:
        print(f"SCAN FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
