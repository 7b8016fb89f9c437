#!/usr/bin/env python3
# Claim order cone and patch

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CONSTANTS, MASK, CellLibrary, Netlist, Simulator, match_registers, register_signal  # noqa: E402

BANKS = 4
FUNCTIONAL = {"scan_en": 0, "test_mode": 0}
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
TIE_CELLS = {"sg13g2_tiehi": "1'b1", "sg13g2_tielo": "1'b0"}
ANTENNA_CELLS = {"sg13g2_antennanp"}
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
WRAPPER_INSTANCE = "arbiter"


def log(message):
    print(f"cone: {message}", flush=True)


def fail(message):
    print(f"cone: FAIL {message}", flush=True)
    sys.exit(1)


def bank_prefix(bank):
    return f"data_xbar.bank[{bank}].arbiter."


# Boundary

GLUE_EXPRESSIONS = {
    "$_BUF_": "{A}",
    "$_NOT_": "~{A}",
    "$_AND_": "{A} & {B}",
    "$_OR_": "{A} | {B}",
    "$_XOR_": "{A} ^ {B}",
    "$_NAND_": "~({A} & {B})",
    "$_NOR_": "~({A} | {B})",
    "$_XNOR_": "~({A} ^ {B})",
    "$_ANDNOT_": "{A} & ~{B}",
    "$_ORNOT_": "{A} | ~{B}",
    "$_MUX_": "{S} ? {B} : {A}",
    "$_NMUX_": "~({S} ? {B} : {A})",
    "$_AOI3_": "~({A} & {B} | {C})",
    "$_OAI3_": "~(({A} | {B}) & {C})",
    "$_AOI4_": "~({A} & {B} | {C} & {D})",
    "$_OAI4_": "~(({A} | {B}) & ({C} | {D}))",
}


def arbiter_ports(rtl):
    """The arbiter's ports in order, with direction and declaration."""
    text = Path(rtl).read_text()
    match = re.search(r"module\s+qlsc_bank_arbiter\s*#\s*\((.*?)\)\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"no qlsc_bank_arbiter header in {rtl}")
    ports = []
    for declaration in match.group(2).split(","):
        found = re.match(r"\s*(input|output)\s+logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*$", declaration)
        if not found:
            fail(f"cannot read the port declaration '{declaration.strip()}'")
        ports.append((found.group(3), found.group(1), found.group(2).strip()))
    return ports


def port_bits(netlist, prefix, port):
    """The bit names of an arbiter port in a flat netlist, lowest first."""
    if prefix + port in netlist.names:
        return [port]
    bits = []
    while f"{prefix}{port}[{len(bits)}]" in netlist.names:
        bits.append(f"{port}[{len(bits)}]")
    if not bits:
        fail(f"no net {prefix}{port} in the boundary netlist")
    return bits


def matching_nets(index, value):
    return [(net, True) for net in index.get(value, ())] + [(net, False) for net in index.get(MASK ^ value, ())]


def find_outputs(released, cells, index, value):
    """Root nets that carry a value or its complement: buffers and inverters of them keep their input."""
    matches = matching_nets(index, value)
    carrying = {net for net, _ in matches}
    found = []
    for net, positive in matches:
        if net not in released.driver:
            continue
        name, _ = released.driver[net]
        cell, pins = cells[name]
        if PASS_CELLS.match(cell) and any(pins[pin] in carrying for pin in pins if not released.is_output(cell, pin)):
            continue
        found.append((net, positive))
    return sorted(found, key=lambda item: (not item[1], item[0]))


def boundary(arguments):
    library = CellLibrary(arguments.liberty)
    released = Netlist(arguments.released, library)
    boundary_netlist = Netlist(arguments.boundary, library)
    log(f"released netlist {len(released.instances)} cells, boundary netlist {len(boundary_netlist.instances)} cells")

    # Pair the registers of both netlists
    pairs, unpaired_released, unpaired_boundary = match_registers(released, boundary_netlist, FUNCTIONAL)
    if unpaired_released or unpaired_boundary:
        fail(f"{len(unpaired_released)} registers of the released netlist and {len(unpaired_boundary)} of the "
             f"boundary netlist have no partner, such as {(unpaired_released + unpaired_boundary)[:4]}")
    log(f"{len(pairs)} registers paired, {sum(1 for left, right in pairs.items() if left != right)} of them under another name")

    # Simulate both from the same random register, macro and port values
    released_simulator = Simulator(released, FUNCTIONAL)
    boundary_simulator = Simulator(boundary_netlist, FUNCTIONAL, {right: left for left, right in pairs.items()})
    index = signature_index(released, released_simulator)
    log(f"{len(index)} distinct net values in the released netlist")
    cells = released.instances

    # Find each arbiter's outputs, and what their old drivers leave behind
    # A bank's wrapper gives each output bit as the root net has it, so that an inverted root needs
    # no inverter of its own.
    ports = arbiter_ports(arguments.rtl)
    outputs = {}
    output_ports = {}
    for bank in range(BANKS):
        prefix = bank_prefix(bank)
        for port, direction, _ in ports:
            if direction != "output":
                continue
            for bit in port_bits(boundary_netlist, prefix, port):
                found = find_outputs(released, cells, index, boundary_simulator.value(boundary_netlist.root(prefix + bit)))
                if not found:
                    fail(f"no net of the released netlist carries {prefix + bit}")
                label = bit.replace("[", "_").replace("]", "")
                if not found[0][1]:
                    label += "_n"
                    found = [(net, not positive) for net, positive in found]
                output_ports[(bank, bit)] = label
                outputs[f"{bank}/{label}"] = found
    old_drivers = {released.driver[net][0] for found in outputs.values() for net, _ in found}
    dying = dead_cells(released, old_drivers) | old_drivers
    taken = {net for found in outputs.values() for net, _ in found}

    # Find each arbiter's inputs
    # Of the nets that carry an input, the one that a register drives or that stays after the
    # sweep is taken, then the one with the most loads. A complement gets an inverter. An input
    # that no net carries is built from the nets that do, as glue in the bank's wrapper.
    def preference(item):
        net, positive = item
        driver = released.driver.get(net)
        stays = driver is None or driver[0] not in dying
        return (not positive, driver_kind(released, net), not stays, -len(released.loads.get(net, ())), net)

    inputs = {}
    wrappers = ["// Bank arbiters alone", ""]
    glue_count = 0
    for bank in range(BANKS):
        prefix = bank_prefix(bank)
        declarations = []
        connections = []
        body = []
        tail = []
        signals = {}

        def signal(net, label=None):
            """A wrapper signal for a boundary net: a port if the released netlist carries it, else glue logic."""
            nonlocal glue_count
            if net in CONSTANTS:
                return "1'b1" if CONSTANTS[net] else "1'b0"
            if net in signals:
                return signals[net]
            value = boundary_simulator.value(net)
            if value in (0, MASK):
                return "1'b1" if value else "1'b0"
            matches = [item for item in matching_nets(index, value) if item[0] not in taken]
            if matches:
                name = label or f"glue_input_{len(signals)}"
                inputs[f"{bank}/{name}"] = min(matches, key=preference)
                declarations.append(f"  input  logic {name}")
                signals[net] = name
                return name
            driver = boundary_netlist.driver.get(net)
            if driver is None or driver[1] != "Y" or boundary_netlist.instances[driver[0]][0] not in GLUE_EXPRESSIONS:
                fail(f"bank {bank}: {net} is carried by no net of the released netlist and is no generic gate")
            cell, pins = boundary_netlist.instances[driver[0]]
            operands = {pin: signal(source) for pin, source in pins.items() if pin != "Y"}
            name = label or f"glue_{len(signals)}"
            signals[net] = name
            body.append(f"  logic {name};")
            body.append(f"  assign {name} = {GLUE_EXPRESSIONS[cell].format(**operands)};")
            glue_count += 1
            return name

        for port, direction, dimensions in ports:
            if port == "clk":
                declarations.append(f"  input  logic {port}")
                connections.append(f"    .{port} ({port})")
                continue
            bits = port_bits(boundary_netlist, prefix, port)
            if direction == "output":
                body.append(f"  logic {dimensions + ' ' if dimensions else ''}{port};")
                connections.append(f"    .{port} ({port})")
                for bit in bits:
                    label = output_ports[(bank, bit)]
                    declarations.append(f"  output logic {label}")
                    tail.append(f"  assign {label} = {'~' if label.endswith('_n') else ''}{bit};")
                continue
            names = [signal(boundary_netlist.root(prefix + bit), bit.replace("[", "_").replace("]", "")) for bit in bits]
            if len(bits) == 1:
                connections.append(f"    .{port} ({names[0]})")
            else:
                connections.append(f"    .{port} ({{{', '.join(reversed(names))}}})")

        wrappers.append(f"module qlsc_bank_arbiter_{bank} (")
        wrappers.append(",\n".join(declarations))
        wrappers.append(");")
        wrappers.append("")
        wrappers += body
        wrappers.append("")
        wrappers.append(f"  qlsc_bank_arbiter #(.BANK(2'd{bank})) {WRAPPER_INSTANCE} (")
        wrappers.append(",\n".join(connections))
        wrappers.append("  );")
        wrappers.append("")
        wrappers += tail
        wrappers.append("")
        wrappers.append("endmodule")
        wrappers.append("")
    Path(arguments.wrappers).write_text("\n".join(wrappers))
    log(f"{len(inputs)} arbiter inputs found, {glue_count} glue gates for the rest; "
        f"{sum(len(found) for found in outputs.values())} output nets; wrappers in {arguments.wrappers}")

    # Write the boundary for the patch
    with open(arguments.ports, "w") as stream:
        json.dump({"inputs": inputs, "outputs": outputs}, stream, indent=1, sort_keys=True)
    with open(arguments.report, "w") as stream:
        for key, found in sorted(outputs.items()):
            stream.write(f"output {key}: " + ", ".join(f"{net}{'' if positive else ' inverted'}" for net, positive in found) + "\n")
        for key, (net, positive) in sorted(inputs.items()):
            stream.write(f"input {key}: {net}{'' if positive else ' inverted'}\n")


# Names as the database holds them

def database_name(netlist, name):
    if name in netlist.ports:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


class Patch:
    """The change to the released netlist, kept as edits and applied to a copy for checking."""

    def __init__(self, released):
        self.released = released
        self.removed = []
        self.disconnected = []
        self.new_nets = []
        self.new_cells = []
        self.new_flops = []
        self.reconnected = []
        self.kept_registers = []


def tie_value(netlist, cells, net):
    """The constant that a tie cell puts on a net, if one does."""
    driver = netlist.driver.get(net)
    if driver is None:
        return None
    return TIE_CELLS.get(cells[driver[0]][0])


def signature_index(netlist, simulator):
    """Nets of a netlist by their simulated value."""
    index = defaultdict(list)
    nets = set(netlist.driver) | set(netlist.port_net.values())
    for net in nets:
        if net in CONSTANTS:
            continue
        index[simulator.value(net)].append(net)
    return index


def driver_kind(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return 0 if net in netlist.port_net.values() else 3
    name = driver[0]
    if netlist.is_register(name) or netlist.is_macro(name):
        return 0
    return 1


def dead_cells(netlist, removed, start_nets=()):
    """Cells that drive nothing once the removed cells are gone, swept backwards from their inputs."""
    gone = set(removed)
    pending = list(start_nets)
    for name in removed:
        cell, pins = netlist.instances[name]
        pending += [net for pin, net in pins.items() if not netlist.is_output(cell, pin)]
    port_nets = set(netlist.port_net.values())

    def live(net):
        return any(name not in gone and netlist.instances[name][0] not in ANTENNA_CELLS
                   for name, _ in netlist.loads.get(net, ()))

    while pending:
        net = pending.pop()
        if net in port_nets or net in CONSTANTS or live(net):
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in gone:
            continue
        name = driver[0]
        cell, pins = netlist.instances[name]
        if netlist.is_register(name) or netlist.is_macro(name):
            continue
        outputs = [pins[pin] for pin in pins if netlist.is_output(cell, pin)]
        if any(live(output) or output in port_nets for output in outputs):
            continue
        gone.add(name)
        pending += [input_net for pin, input_net in pins.items() if not netlist.is_output(cell, pin)]
    return gone - set(removed)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("boundary")
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--released", required=True)
    step.add_argument("--boundary", required=True)
    step.add_argument("--rtl", required=True)
    step.add_argument("--wrappers", required=True)
    step.add_argument("--ports", required=True)
    step.add_argument("--report", required=True)
    step = commands.add_parser("patch")
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--released", required=True)
    step.add_argument("--ports", required=True)
    step.add_argument("--arbiters", nargs=BANKS, required=True)
    step.add_argument("--synth", required=True)
    step.add_argument("--plan", required=True)
    step.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "boundary":
        boundary(arguments)
    else:
        make_patch(arguments)


def old_cone(released, start_nets, boundary_nets):
    """Cells in the fan-in of some nets, back to the boundary, registers and macros."""
    found = set()
    pending = list(start_nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in boundary_nets or net in CONSTANTS:
            continue
        seen.add(net)
        driver = released.driver.get(net)
        if driver is None or released.is_register(driver[0]) or released.is_macro(driver[0]):
            continue
        found.add(driver[0])
        cell, pins = released.instances[driver[0]]
        pending += [source for pin, source in pins.items() if not released.is_output(cell, pin)]
    return found


def fan_out(released, nets):
    """Nets that the given nets reach through gates, themselves included."""
    reached = set(nets)
    pending = list(nets)
    while pending:
        net = pending.pop()
        for name, _ in released.loads.get(net, ()):
            if released.is_register(name) or released.is_macro(name):
                continue
            cell, pins = released.instances[name]
            for pin, output in pins.items():
                if released.is_output(cell, pin) and output not in reached:
                    reached.add(output)
                    pending.append(output)
    return reached


def make_patch(arguments):
    library = CellLibrary(arguments.liberty)
    released = Netlist(arguments.released, library)
    synthesized = Netlist(arguments.synth, library)
    arbiters = [Netlist(path, library) for path in arguments.arbiters]
    with open(arguments.ports) as stream:
        ports = json.load(stream)
    cells = {name: (cell, dict(pins)) for name, (cell, pins) in released.instances.items()}
    patch = Patch(released)

    # Pair the released registers with the patched synthesis's
    # Registers without a partner must be the arbiters', those that the patch removes or adds.
    _, removed_registers, added_registers = match_registers(released, synthesized, FUNCTIONAL)
    for name in removed_registers + added_registers:
        if not any(name.startswith(bank_prefix(bank)) for bank in range(BANKS)):
            fail(f"register {name} has no partner in the other netlist but is no arbiter register")
    log(f"the patched synthesis adds {len(added_registers)} registers and drops {len(removed_registers)}")
    released_by_signal = {register_signal(name): name for name in released.instances if released.is_register(name)}

    # Simulate the released netlist, and index its nets by value
    released_simulator = Simulator(released, FUNCTIONAL)
    index = signature_index(released, released_simulator)

    # Simulate each new arbiter on the released netlist's values
    # A new arbiter's inputs take the values of the nets that carry them, and its registers those
    # of the released registers of the same signal, so that its nets compare with the released ones.
    simulators = []
    register_names = []
    for bank in range(BANKS):
        arbiter = arbiters[bank]
        names = {}
        for name in arbiter.instances:
            if arbiter.is_register(name):
                if not name.startswith(WRAPPER_INSTANCE + "."):
                    fail(f"register {name} of bank {bank}'s arbiter is outside its instance")
                full = bank_prefix(bank) + name[len(WRAPPER_INSTANCE) + 1:]
                names[name] = released_by_signal.get(register_signal(full), full)
        values = {}
        for port, direction in arbiter.ports.items():
            if direction == "input" and port != "clk":
                source, positive = ports["inputs"][f"{bank}/{port}"]
                value = CONSTANTS[source] if source in CONSTANTS else released_simulator.value(source)
                values[port] = value if positive else MASK ^ value
        simulators.append(Simulator(arbiter, {}, names, values))
        register_names.append(names)

    # Find what the new arbiters change: registers with another next state, new registers and outputs
    # An output that keeps its function keeps its released logic, and so do the registers that
    # keep theirs.
    changed_registers = []
    changed_outputs = []
    for bank in range(BANKS):
        arbiter, simulator, names = arbiters[bank], simulators[bank], register_names[bank]
        for name in sorted(names):
            kept = names[name] if names[name] in released.instances else None
            pins = arbiter.instances[name][1]
            if kept is None or simulator.next_state(name) != released_simulator.next_state(kept) or \
                    simulator.value(pins["RESET_B"]) != released_simulator.value(cells[kept][1]["RESET_B"]):
                changed_registers.append((bank, name))
        for port, direction in sorted(arbiter.ports.items()):
            if direction != "output":
                continue
            net, positive = ports["outputs"][f"{bank}/{port}"][0]
            value = released_simulator.value(net)
            if simulator.value(arbiter.port_net[port]) != (value if positive else MASK ^ value):
                changed_outputs.append((bank, port))
    log(f"{len(changed_registers)} arbiter registers and {len(changed_outputs)} arbiter outputs change")

    # Limit reuse to the old arbiters' logic, and keep it off what the changed outputs reach
    # Nets that the released arbiters drove are reused where a new arbiter has the same function,
    # so that the patch stays beside the arbiters' old places.
    boundary_nets = {net for net, _ in ports["inputs"].values()}
    start_nets = [net for found in ports["outputs"].values() for net, _ in found]
    for bank in range(BANKS):
        for name, full in register_names[bank].items():
            if full in released.instances:
                start_nets += [net for pin, net in cells[full][1].items() if pin in ("D", "RESET_B")]
    reusable_cells = old_cone(released, start_nets, boundary_nets)
    redriven = [net for bank, port in changed_outputs for net, _ in ports["outputs"][f"{bank}/{port}"]]
    excluded = fan_out(released, redriven)
    reusable = {}
    for value, nets in index.items():
        for net in nets:
            driver = released.driver.get(net)
            if net in excluded or driver is None:
                continue
            if driver[0] in reusable_cells or released.is_register(driver[0]) or net in boundary_nets:
                reusable.setdefault(value, []).append(net)
    log(f"{len(reusable_cells)} cells of the released arbiters' logic, {len(excluded)} nets beyond the changed outputs")

    # Build each changed net from its new arbiter, reusing released nets of the same value
    inverters = {}

    def inverted(source, prefix):
        if source not in inverters:
            name = f"{prefix}input_inverter_{len(inverters)}"
            inverters[source] = name + "_out"
            patch.new_nets.append(inverters[source])
            patch.new_cells.append((name, "sg13g2_inv_1", {"A": source, "Y": inverters[source]}))
        return inverters[source]

    for bank in range(BANKS):
        arbiter, simulator, names = arbiters[bank], simulators[bank], register_names[bank]
        prefix = bank_prefix(bank)
        built = {}
        constants = {}
        for name, (cell, pins) in arbiter.instances.items():
            if cell in TIE_CELLS:
                for net in pins.values():
                    constants[net] = TIE_CELLS[cell]
        input_nets = {arbiter.port_net[port]: port for port, direction in arbiter.ports.items()
                      if direction == "input" and port != "clk"}
        outputs_of = {}
        for name, (cell, pins) in arbiter.instances.items():
            for pin, net in pins.items():
                if arbiter.is_output(cell, pin):
                    outputs_of[net] = (name, pin)

        def local(net):
            return prefix + (net[len(WRAPPER_INSTANCE) + 1:] if net.startswith(WRAPPER_INSTANCE + ".") else net)

        def build(net):
            if net in built:
                return built[net]
            if net in constants or net in CONSTANTS:
                result = constants.get(net, net)
            elif net in input_nets:
                source, positive = ports["inputs"][f"{bank}/{input_nets[net]}"]
                result = source if positive or source in CONSTANTS else inverted(source, prefix)
            else:
                driver = outputs_of.get(net)
                value = simulator.value(net)
                if driver and arbiter.is_register(driver[0]):
                    full = names[driver[0]]
                    result = cells[full][1][driver[1]] if full in released.instances else local(net)
                elif value in (0, MASK):
                    result = "1'b1" if value else "1'b0"
                elif value in reusable:
                    result = sorted(reusable[value], key=lambda item: (driver_kind(released, item), item))[0]
                elif MASK ^ value in reusable:
                    source = sorted(reusable[MASK ^ value], key=lambda item: (driver_kind(released, item), item))[0]
                    result = inverted(source, prefix)
                else:
                    name, pin = driver
                    cell, pins = arbiter.instances[name]
                    result = local(net)
                    built[net] = result
                    patch.new_nets.append(result)
                    connections = {other: build(source) for other, source in pins.items() if other != pin}
                    connections[pin] = result
                    patch.new_cells.append((prefix + name, cell, connections))
                    return result
            built[net] = result
            return result

        # Rebuild the changed registers: new ones added, kept ones reconnected in place
        for name in sorted(names):
            if (bank, name) not in changed_registers:
                continue
            cell, pins = arbiter.instances[name]
            full = names[name]
            connections = {pin: build(net) for pin, net in pins.items() if pin not in ("CLK", "Q", "Q_N")}
            if full in released.instances:
                for pin, net in connections.items():
                    current = cells[full][1].get(pin)
                    if current == net or net in CONSTANTS and tie_value(released, cells, current) == net:
                        continue
                    patch.reconnected.append((full, pin, net))
                patch.kept_registers.append(full)
            else:
                if cell not in SCAN_TWIN:
                    fail(f"register {name} of bank {bank} is a {cell}, which has no scan twin here")
                connections["Q"] = local(pins["Q"])
                if connections["Q"] not in patch.new_nets:
                    patch.new_nets.append(connections["Q"])
                built[pins["Q"]] = connections["Q"]
                patch.new_cells.append((full, SCAN_TWIN[cell], connections))
                patch.new_flops.append(full)

        # Drive the changed outputs' nets anew
        for port, direction in sorted(arbiter.ports.items()):
            if (bank, port) not in changed_outputs:
                continue
            found = ports["outputs"][f"{bank}/{port}"]
            for net, _ in found:
                name, pin = released.driver[net]
                patch.disconnected.append((name, pin, net))
            source = build(arbiter.port_net[port])
            for number, (target, positive) in enumerate(found):
                master = "sg13g2_buf_2" if positive else "sg13g2_inv_2"
                output_pin = "X" if positive else "Y"
                patch.new_cells.append((f"{prefix}{port}_driver_{number}", master, {"A": source, output_pin: target}))

    # Take the removed registers out of their scan chains
    for name in removed_registers:
        pins = cells[name][1]
        for load, pin in released.loads.get(pins["Q"], ()):
            if pin == "SCD":
                patch.reconnected.append((load, "SCD", pins["SCD"]))
        for port, net in released.port_net.items():
            if net == pins["Q"]:
                fail(f"removed register {name} ends a scan chain at {port}")

    # Apply the patch to a copy and sweep the dead cells
    patched = apply_patch(released, cells, patch, removed_registers, library)
    old_drivers = {name for name, _, _ in patch.disconnected}
    left_nets = [net for name in removed_registers for net in cells[name][1].values()]
    left_nets += [cells[name][1][pin] for name, pin, _ in patch.reconnected if name in cells and pin in cells[name][1]]
    swept = old_drivers | dead_cells(patched, old_drivers, left_nets)
    antennas = dead_antennas(patched, swept)
    patch.removed = sorted(set(removed_registers) | swept | antennas)
    for name in swept | antennas:
        del patched.instances[name]
    patched.index()
    port_nets = set(patched.port_net.values())
    undriven = sorted(net for net in patched.loads if net not in patched.driver and net not in CONSTANTS
                      and net not in port_nets and not net.endswith("$unloaded"))
    if undriven:
        fail(f"{len(undriven)} nets lose their driver but keep loads, such as {undriven[:4]}")
    log(f"{len(patch.removed)} released cells removed ({len(removed_registers)} registers, {len(antennas)} antenna cells), "
        f"{len(patch.new_cells)} cells added ({len(patch.new_flops)} flip-flops), "
        f"{len(patch.reconnected)} pins reconnected on {len(set(patch.kept_registers))} registers kept in place")

    # Check the patched netlist against the patched synthesis at every register, macro and output
    # A pin that differs gets its cone from the patched synthesis, and the cells that it leaves
    # are swept as well.
    mismatches, left, right = compare(patched, synthesized)
    if mismatches:
        for description, _, _ in mismatches[:20]:
            log(f"differs: {description}")
        old_nets = rebuild_endpoints(patched, synthesized, mismatches, left, right, patch)
        more = dead_cells(patched, set(), old_nets)
        if more - set(released.instances):
            fail(f"rebuilding leaves new cells unused, such as {sorted(more - set(released.instances))[:4]}")
        more_antennas = dead_antennas(patched, more)
        for name in more | more_antennas:
            del patched.instances[name]
        patch.removed = sorted(set(patch.removed) | more | more_antennas)
        patched.index()
        log(f"{len(more)} more released cells removed, {len(more_antennas)} antenna cells among them")
        mismatches, _, _ = compare(patched, synthesized)
        if mismatches:
            for description, _, _ in mismatches[:20]:
                log(f"differs: {description}")
            fail(f"{len(mismatches)} points of the patched netlist differ from the patched synthesis")
    log("the patched netlist equals the patched synthesis at every register, macro input and output "
        f"in {MASK.bit_length()} random states")

    write_plan(arguments.plan, released, patch)
    with open(arguments.report, "w") as stream:
        stream.write(f"registers changed {len(changed_registers)}, outputs changed {len(changed_outputs)}\n")
        for bank, port in changed_outputs:
            stream.write(f"  output {bank}/{port}\n")
        stream.write(f"removed {len(patch.removed)}\n")
        for name in patch.removed:
            stream.write(f"  {name} {cells[name][0]}\n")
        stream.write(f"added {len(patch.new_cells)}\n")
        for name, cell, _ in patch.new_cells:
            stream.write(f"  {name} {cell}\n")
        stream.write(f"reconnected {len(patch.reconnected)}\n")
        for name, pin, net in patch.reconnected:
            stream.write(f"  {name}/{pin} {net}\n")
    log(f"plan {arguments.plan}, report {arguments.report}")


def apply_patch(released, cells, patch, removed_registers, library):
    patched = Netlist.__new__(Netlist)
    patched.library = library
    patched.ports = dict(released.ports)
    patched.widths = dict(released.widths)
    patched.parent = dict(released.parent)
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in cells.items()}
    for name, pin, net in patch.disconnected:
        patched.instances[name][1][pin] = f"{name}/{pin}$unloaded"
    for name in removed_registers:
        del patched.instances[name]
    for name, pin, net in patch.reconnected:
        if name in patched.instances:
            patched.instances[name][1][pin] = net
    for name, cell, connections in patch.new_cells:
        pins = dict(connections)
        if name in patch.new_flops:
            pins["SCE"] = "1'b0"
            pins["SCD"] = "1'b0"
        patched.instances[name] = (cell, pins)
    patched.index()
    return patched


def dead_antennas(netlist, swept):
    """Antenna cells left on nets that no longer have a driver or any other load."""
    found = set()
    for name, (cell, pins) in netlist.instances.items():
        if cell not in ANTENNA_CELLS:
            continue
        net = pins.get("A")
        driver = netlist.driver.get(net)
        others = [load for load, _ in netlist.loads.get(net, ()) if load not in swept and netlist.instances[load][0] not in ANTENNA_CELLS]
        if (driver is None or driver[0] in swept) and not others:
            found.add(name)
    return found


def compare(patched, synthesized):
    """Points whose simulated values differ between two netlists, with registers paired.

    Each point is a description, and the patched and synthesized pin where it has one.
    """
    pairs, unpaired_patched, unpaired_synthesized = match_registers(patched, synthesized, FUNCTIONAL)
    mismatches = [(f"register {name} has no partner", None, None) for name in unpaired_patched + unpaired_synthesized]
    left = Simulator(patched, FUNCTIONAL)
    right = Simulator(synthesized, FUNCTIONAL, {right: left for left, right in pairs.items()})
    for name, other in sorted(pairs.items()):
        if left.next_state(name) != right.next_state(other):
            mismatches.append((f"next state of {name}", (name, "D"), (other, "D")))
        left_pins, right_pins = patched.instances[name][1], synthesized.instances[other][1]
        if "RESET_B" in left_pins and "RESET_B" in right_pins:
            if left.value(left_pins["RESET_B"]) != right.value(right_pins["RESET_B"]):
                mismatches.append((f"{name}/RESET_B", (name, "RESET_B"), (other, "RESET_B")))
    for name, (cell, pins) in synthesized.instances.items():
        if synthesized.is_macro(name) or cell == "sg13g2_slgcp_1":
            other = patched.instances.get(name)
            if other is None:
                mismatches.append((f"{name} is missing", None, None))
                continue
            for pin, net in pins.items():
                if synthesized.is_output(cell, pin) or "CLK" in pin or pin not in other[1]:
                    continue
                if left.value(other[1][pin]) != right.value(net):
                    mismatches.append((f"{name}/{pin}", (name, pin), (name, pin)))
    for port, direction in synthesized.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            if left.value(patched.port_net[port]) != right.value(synthesized.port_net[port]):
                mismatches.append((f"output {port}", None, None))
    return mismatches, left, right


def rebuild_endpoints(patched, synthesized, mismatches, left, right, patch):
    """Rebuild each differing pin's logic from the patched synthesis, down to nets the patched netlist has.

    The released netlist can use an arbiter signal inside other logic, where no net carries the
    arbiter's output alone. Such a pin gets a copy of its cone from the patched synthesis.
    """
    index = signature_index(patched, left)
    built = {}
    copies = 0

    def build(net):
        nonlocal copies
        if net in CONSTANTS:
            return net
        if net in built:
            return built[net]
        value = right.value(net)
        if value in (0, MASK):
            built[net] = "1'b1" if value else "1'b0"
            return built[net]
        same = index.get(value)
        if same:
            built[net] = sorted(same, key=lambda item: (driver_kind(patched, item), item))[0]
            return built[net]
        driver = synthesized.driver.get(net)
        if driver is None or synthesized.is_register(driver[0]) or synthesized.is_macro(driver[0]):
            fail(f"{net} of the patched synthesis has no counterpart and is no gate")
        cell, pins = synthesized.instances[driver[0]]
        name = f"claim_order.{driver[0]}"
        output = f"{name}_{driver[1]}"
        built[net] = output
        connections = {pin: build(source) for pin, source in pins.items() if pin != driver[1]}
        connections[driver[1]] = output
        patch.new_nets.append(output)
        patch.new_cells.append((name, cell, connections))
        patched.instances[name] = (cell, dict(connections))
        copies += 1
        return output

    repaired = []
    for description, patched_pin, synthesized_pin in mismatches:
        if patched_pin is None:
            fail(f"{description} cannot be rebuilt")
        name, pin = patched_pin
        other, other_pin = synthesized_pin
        source = build(synthesized.instances[other][1][other_pin])
        old = patched.instances[name][1][pin]
        patched.instances[name][1][pin] = source
        patch.reconnected.append((name, pin, source))
        repaired.append(old)
    patched.index()
    log(f"{len(mismatches)} pins rebuilt from the patched synthesis with {copies} copied cells")
    return repaired


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(text):
    text = str(text)
    if re.fullmatch(r"[\w.:/$\\\[\]'-]+", text) and "{" not in text:
        return "{" + text + "}" if any(character in text for character in "[]\\$") else text
    return "{" + text + "}"


def write_plan(path, released, patch):
    def name(text):
        return database_name(released, text)

    def net(text):
        if text in CONSTANTS:
            return text
        return name(text)

    lines = ["# Claim order patch", ""]
    lines.append("set patch_removed_cells {")
    lines += [f"  {tcl_word(name(cell))}" for cell in patch.removed]
    lines.append("}")
    lines.append("set patch_disconnected_pins {")
    lines += [f"  {tcl_list([name(cell), pin])}" for cell, pin, _ in patch.disconnected]
    lines.append("}")
    lines.append("set patch_new_nets {")
    lines += [f"  {tcl_word(net(item))}" for item in patch.new_nets]
    lines.append("}")
    lines.append("set patch_new_cells {")
    for cell, master, connections in patch.new_cells:
        pins = [item for pin, target in sorted(connections.items()) for item in (pin, net(target))]
        lines.append(f"  {tcl_list([name(cell), master])[:-1]} {tcl_list(pins)}}}")
    lines.append("}")
    lines.append("set patch_new_flops {")
    lines += [f"  {tcl_word(name(cell))}" for cell in patch.new_flops]
    lines.append("}")
    lines.append("set patch_reconnected_pins {")
    lines += [f"  {tcl_list([name(cell), pin, net(target)])}" for cell, pin, target in patch.reconnected]
    lines.append("}")
    lines.append("set patch_kept_registers {")
    lines += [f"  {tcl_word(name(cell))}" for cell in patch.kept_registers]
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
