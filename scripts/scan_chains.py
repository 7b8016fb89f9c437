#!/usr/bin/env python3
# Scan chain tracer

import re
import sys
from collections import defaultdict

BALANCE_LIMIT = 0.10
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Pass-through cells: input, output and whether they invert
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate4sd\d_1$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]
CLOCK_CELLS = PASS_CELLS + [(re.compile(r"sg13g2_s?lgcp_1$"), "CLK", "GCLK", False)]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


def name(token):
    """One spelling for a net: escaped names lose the backslash, bit selects their spaces."""
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    """Return the top's ports, its instances (name, cell, pin to net) and the net aliases."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = []
    aliases = []
    modules = 0
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            modules += 1
            statement()
        elif word == "endmodule":
            position += 1
        elif word in ("input", "output", "inout"):
            words = statement()
            width = None
            rest = words[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                width = (high, low)
                rest = rest[close + 1:]
            for item in rest:
                if item == ",":
                    continue
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name(item)}[{bit}]"] = word
                else:
                    ports[name(item)] = word
        elif word in ("wire", "tri"):
            statement()
        elif word == "assign":
            words = statement()
            if len(words) != 4 or words[2] != "=":
                fail(f"cannot read: {' '.join(words)}")
            aliases.append((name(words[1]), name(words[3])))
        else:
            words = statement()
            if len(words) < 4 or words[2] != "(" or words[-1] != ")":
                fail(f"cannot read: {' '.join(words[:12])}")
            cell, instance = words[0], name(words[1])
            pins = {}
            body = words[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    fail(f"cannot read the pins of {instance}")
                pin = body[index + 1]
                depth = 1
                end = index + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    end += 1
                value = body[index + 3:end - 1]
                if len(value) == 1:
                    pins[pin] = name(value[0])
                index = end
            instances.append((instance, cell, pins))
    if modules != 1:
        fail(f"expected one flat module, found {modules}")
    return ports, instances, aliases


def describe(found):
    port, inverted = found
    if port is None:
        return "unknown"
    return f"inverted {port}" if inverted else port


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_chains.py NETLIST PLUSARGS_FILE")
    netlist, plusargs = sys.argv[1], sys.argv[2]
    print(f"scan_chains: reading {netlist}")
    ports, instances, aliases = read_netlist(netlist)
    print(f"scan_chains: {len(instances)} instances, {len(ports)} port bits")

    # Net aliases from assign statements
    parent = {}

    def root(net):
        while net in parent:
            net = parent[net]
        return net

    for left, right in aliases:
        if root(left) != root(right):
            parent[root(left)] = root(right)

    # Loads and drivers of each net
    loads = defaultdict(list)
    drivers = {}
    for instance, cell, pins in instances:
        for pin, net in pins.items():
            net = root(net)
            if pin in OUTPUT_PINS or cell.startswith("RM_IHPSG13") and "DOUT" in pin:
                drivers[net] = (instance, cell, pin, pins)
            else:
                loads[net].append((instance, cell, pin, pins))
    port_nets = defaultdict(list)
    for port, direction in ports.items():
        port_nets[root(port)].append(port)

    flops = {instance: pins for instance, cell, pins in instances if SCAN_FLOP.match(cell)}
    print(f"scan_chains: {len(flops)} scan flops")
    if not flops:
        fail("no scan flops in the netlist")

    def next_stop(net):
        """From a net, the SCD pins and scan_out ports reached through pass-through cells."""
        found = []
        pending = [(root(net), False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_nets.get(current, []):
                if port.startswith("scan_out[") and ports[port] == "output":
                    found.append(("port", port, inverted))
            for instance, cell, pin, pins in loads.get(current, []):
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", instance, inverted))
                    continue
                for pattern, input_pin, output_pin, inverts in PASS_CELLS:
                    if pattern.match(cell) and pin == input_pin and output_pin in pins:
                        pending.append((root(pins[output_pin]), inverted != inverts))
        return found

    def source_port(net, allowed):
        """The input port behind a net, through the allowed cells, and whether it arrives inverted."""
        net = root(net)
        inverted = False
        for _ in range(200):
            for port in port_nets.get(net, []):
                if ports[port] == "input":
                    return port, inverted
            if net not in drivers:
                return None, inverted
            _, cell, _, pins = drivers[net]
            for pattern, input_pin, output_pin, inverts in allowed:
                if pattern.match(cell) and input_pin in pins:
                    net = root(pins[input_pin])
                    inverted ^= inverts
                    break
            else:
                return None, inverted
        return None, inverted

    # Trace each chain
    chain_ins = sorted((port for port in ports if port.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    if not chain_ins:
        fail("no scan_in ports")
    on_chain = set()
    chains = []
    for port in chain_ins:
        number = int(port[8:-1])
        members = []
        inverted = False
        net = port
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                where = members[-1] if members else port
                fail(f"chain {number}: after {where} the chain reaches {len(stops)} scan inputs or outputs, not one: "
                     + ", ".join(stop[1] for stop in stops[:4]))
            kind, target, flips = stops[0]
            inverted ^= flips
            if kind == "port":
                if target != f"scan_out[{number}]":
                    fail(f"chain {number} ends at {target}")
                break
            if target in on_chain:
                fail(f"chain {number}: {target} is reached twice")
            on_chain.add(target)
            members.append(target)
            if "Q" not in flops[target]:
                fail(f"chain {number}: {target} has no Q connection")
            net = flops[target]["Q"]
        clocks = sorted({describe(source_port(flops[member].get("CLK", ""), CLOCK_CELLS)) for member in members})
        enables = sorted({describe(source_port(flops[member].get("SCE", ""), PASS_CELLS)) for member in members})
        chains.append((number, members, inverted, clocks, enables))
        print(f"scan_chains: chain {number}: {len(members)} flops, clock {', '.join(clocks)}, "
              f"{'inverting' if inverted else 'not inverting'}, ends at {members[-1] if members else port}")

    # Structure checks
    faults = []
    for number, members, inverted, clocks, enables in chains:
        if not members:
            faults.append(f"chain {number} holds no flop")
        if len(clocks) != 1 or clocks[0] not in ("clk_core", "clk_fabric"):
            faults.append(f"chain {number} has clocks {', '.join(clocks)}")
        if enables != ["scan_en"]:
            faults.append(f"chain {number} takes its scan enable from {', '.join(enables[:3])}")
    left = sorted(set(flops) - on_chain)
    if left:
        faults.append(f"{len(left)} scan flops on no chain, for example {left[0]}")

    # Balance among the chains of each clock
    by_clock = defaultdict(list)
    for number, members, inverted, clocks, enables in chains:
        by_clock[clocks[0]].append((number, len(members)))
    for clock, group in sorted(by_clock.items()):
        lengths = [length for _, length in group]
        spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 0.0
        verdict = "ok" if spread <= BALANCE_LIMIT else "over 10%"
        print(f"scan_chains: clock {clock}: chains {', '.join(str(number) for number, _ in group)}, "
              f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}% ({verdict})")
        if spread > BALANCE_LIMIT:
            faults.append(f"chains of {clock} differ by {100 * spread:.1f}%")
    everything = [len(members) for _, members, _, _, _ in chains]
    print(f"scan_chains: all chains: {min(everything)} to {max(everything)} flops")

    # Harness arguments
    with open(plusargs, "w") as stream:
        stream.write(f"+chains={len(chains)}\n")
        for number, members, inverted, clocks, enables in chains:
            stream.write(f"+length{number}={len(members)} +invert{number}={int(inverted)}\n")
    if faults:
        for fault in faults:
            print(f"scan_chains: FAIL {fault}")
        sys.exit(1)
    print("scan_chains: chains traced")


if __name__ == "__main__":
    main()
