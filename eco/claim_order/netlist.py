# Gate netlists and their random simulation

import hashlib
import re
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
CONSTANTS = {"1'b0": 0, "1'b1": MASK}

# Generic Yosys gates by their function
GENERIC_GATES = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: ~p["A"] & MASK,
    "$_AND_": lambda p: p["A"] & p["B"],
    "$_OR_": lambda p: p["A"] | p["B"],
    "$_XOR_": lambda p: p["A"] ^ p["B"],
    "$_NAND_": lambda p: ~(p["A"] & p["B"]) & MASK,
    "$_NOR_": lambda p: ~(p["A"] | p["B"]) & MASK,
    "$_XNOR_": lambda p: ~(p["A"] ^ p["B"]) & MASK,
    "$_ANDNOT_": lambda p: p["A"] & ~p["B"] & MASK,
    "$_ORNOT_": lambda p: (p["A"] | ~p["B"]) & MASK,
    "$_MUX_": lambda p: (p["A"] & ~p["S"] | p["B"] & p["S"]) & MASK,
    "$_NMUX_": lambda p: ~(p["A"] & ~p["S"] | p["B"] & p["S"]) & MASK,
    "$_AOI3_": lambda p: ~(p["A"] & p["B"] | p["C"]) & MASK,
    "$_OAI3_": lambda p: ~((p["A"] | p["B"]) & p["C"]) & MASK,
    "$_AOI4_": lambda p: ~(p["A"] & p["B"] | p["C"] & p["D"]) & MASK,
    "$_OAI4_": lambda p: ~((p["A"] | p["B"]) & (p["C"] | p["D"])) & MASK,
}
GENERIC_STATE = re.compile(r"\$_(S?DFF|DFFE|SDFFE|SDFFCE|ALDFF|DFFSR|DFFSRE|DLATCH|SR)\w*_$")


def random_word(key):
    """A fixed random word for a name, the same in every netlist."""
    seed = hashlib.sha256(key.encode()).digest()
    words = bytearray()
    counter = 0
    while len(words) * 8 < WIDTH:
        words += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
        counter += 1
    return int.from_bytes(bytes(words[:WIDTH // 8]), "little")


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.!\[\]]*|-?\d[\w.+-]*|\S')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def read_liberty_groups(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            close = position + 2
            while tokens[close] != ")":
                close += 1
            args = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                position = close + 1
        else:
            position += 1
    return root


def compile_function(function):
    """A Liberty function as a Python function of the pin words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        text = both()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {both()})"
        return text

    def both():
        text = differ()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {differ()})"
        return text

    def differ():
        text = single()
        while peek() == "^":
            take()
            text = f"({text} ^ {single()})"
        return text

    def single():
        token = take()
        if token == "!":
            text = f"(MASK ^ {single()})"
        elif token == "(":
            text = either()
            take()
        elif token == "1":
            text = "MASK"
        elif token == "0":
            text = "0"
        else:
            text = f'p["{token}"]'
        while peek() == "'":
            take()
            text = f"(MASK ^ {text})"
        return text

    expression = either()
    if position != len(tokens):
        raise ValueError(f"cannot read the function {function}")
    return eval(f"lambda p: {expression} & MASK", {"MASK": MASK})


class CellLibrary:
    """Pin directions and functions of the kit's cells and the macros."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        self.next_state = {}
        self.sequential = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        root = read_liberty_groups(path)
        for library in root.groups:
            for cell in library.groups:
                if cell.kind == "cell":
                    self.read_cell(cell)

    def read_cell(self, cell):
        name = cell.args[0]
        outputs = {}
        inputs = []
        state = None
        for group in cell.groups:
            if group.kind in ("pin", "bus"):
                self.read_pin(group, outputs, inputs)
            elif group.kind in ("ff", "latch"):
                state = group
        self.outputs[name] = outputs
        self.inputs[name] = inputs
        if state is not None:
            self.sequential.add(name)
            if state.kind == "ff" and "next_state" in state.attributes:
                self.next_state[name] = compile_function(state.attributes["next_state"])
        for pin, function in outputs.items():
            if function and not ("IQ" in function and state is not None):
                self.functions[(name, pin)] = compile_function(function)

    def read_pin(self, group, outputs, inputs):
        direction = group.attributes.get("direction")
        pin = group.args[0]
        if direction == "output":
            outputs[pin] = group.attributes.get("function")
        elif direction == "input":
            inputs.append(pin)


# Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def bits_of_constant(token):
    match = re.match(r"(\d+)'[sS]?([bhdoBHDO])([0-9a-fA-FxXzZ_]+)", token)
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    digits = digits.lower().replace("x", "0").replace("z", "0")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(width))]


class Netlist:
    """A flat gate netlist: ports, instances with pin connections, and net aliases resolved."""

    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.instances = {}
        self.widths = {}
        self.parent = {}
        self.names = set()
        self.read(path)
        self.index()

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        tokens = VERILOG_TOKEN.findall(text)
        position = 0
        modules = 0
        while position < len(tokens):
            end = position
            while tokens[end] != ";" and tokens[end] != "endmodule":
                end += 1
            words = tokens[position:end]
            position = end + 1
            if not words:
                continue
            keyword = words[0]
            if keyword == "module":
                modules += 1
            elif keyword in ("input", "output", "inout", "wire", "tri"):
                self.declare(keyword, words[1:])
            elif keyword == "assign":
                equals = words.index("=")
                left = self.bits(words[1:equals])
                right = self.bits(words[equals + 1:])
                for target, source in zip(left, right):
                    self.alias(target, source)
            else:
                self.instance(words)
        if modules != 1:
            raise ValueError(f"{path}: expected one flat module, found {modules}")

    def declare(self, keyword, words):
        width = None
        if words and words[0] == "[":
            close = words.index("]")
            width = (int(words[1]), int(words[3]))
            words = words[close + 1:]
        for item in words:
            if item == ",":
                continue
            name = item.lstrip("\\")
            if width:
                self.widths[name] = width
                for bit in range(min(width), max(width) + 1):
                    self.names.add(f"{name}[{bit}]")
            else:
                self.names.add(name)
            if keyword in ("input", "output", "inout"):
                if width:
                    for bit in range(min(width), max(width) + 1):
                        self.ports[f"{name}[{bit}]"] = keyword
                else:
                    self.ports[name] = keyword

    def bits(self, words):
        """Net bits of an expression, most significant first."""
        if words and words[0] == "{":
            result = []
            depth = 0
            current = []
            for word in words[1:-1]:
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                if word == "," and depth == 0:
                    result += self.bits(current)
                    current = []
                else:
                    current.append(word)
            if current:
                result += self.bits(current)
            return result
        if not words:
            return []
        head = words[0]
        if re.match(r"\d+'", head):
            return bits_of_constant(head)
        name = head.lstrip("\\")
        if len(words) >= 3 and words[1] == "[":
            if len(words) >= 6 and words[3] == ":":
                high, low = int(words[2]), int(words[4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{name}[{words[2]}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def alias(self, target, source):
        if target in CONSTANTS:
            target, source = source, target
        target, source = self.root(target), self.root(source)
        if target == source:
            return
        if target in CONSTANTS:
            target, source = source, target
        self.parent[target] = source

    def instance(self, words):
        cell = words[0].lstrip("\\")
        position = 1
        if words[position] == "#":
            depth = 0
            while True:
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        name = words[position].lstrip("\\")
        body = words[position + 2:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            pin = body[index + 1]
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            value = self.bits(body[index + 3:end - 1])
            if len(value) == 1:
                pins[pin] = value[0]
            elif value:
                for offset, bit in enumerate(reversed(value)):
                    pins[f"{pin}[{offset}]"] = bit
            index = end
        self.instances[name] = (cell, pins)

    def is_output(self, cell, pin):
        base = pin.split("[")[0]
        if cell in GENERIC_GATES:
            return base == "Y"
        if GENERIC_STATE.match(cell):
            return base in ("Q", "QN")
        return base in self.library.outputs.get(cell, {})

    def index(self):
        """Resolve aliases and index the driver and loads of each net."""
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin in pins:
                pins[pin] = self.root(pins[pin])
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_net = {port: self.root(port) for port in self.ports}

    def is_register(self, name):
        cell = self.instances[name][0]
        return cell in self.library.sequential or bool(GENERIC_STATE.match(cell))

    def is_macro(self, name):
        cell = self.instances[name][0]
        return cell.startswith("RM_IHPSG13")


class Simulator:
    """Net values of one netlist from random values at its registers, macro outputs and inputs."""

    def __init__(self, netlist, fixed_ports=None, register_keys=None, port_values=None):
        self.netlist = netlist
        self.values = dict(CONSTANTS)
        self.fixed_ports = fixed_ports or {}
        self.register_keys = register_keys or {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                net = netlist.port_net[port]
                if port_values and port in port_values:
                    self.values[net] = port_values[port]
                elif port in self.fixed_ports:
                    self.values[net] = MASK if self.fixed_ports[port] else 0
                else:
                    self.values[net] = random_word(f"port:{port}")

    def anchor(self, name, pin):
        if self.netlist.is_macro(name):
            return random_word(f"macro:{name}/{pin}")
        key = self.register_keys.get(name, name)
        if pin in ("QN", "Q_N"):
            return MASK ^ random_word(f"state:{key}")
        if pin in ("Q", "QN", "Q_N", "GCLK"):
            return random_word(f"state:{key}")
        return random_word(f"state:{key}/{pin}")

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            cell, pins = self.netlist.instances[name]
            if self.netlist.is_register(name) or self.netlist.is_macro(name) or cell not in GENERIC_GATES and (cell, pin) not in self.netlist.library.functions:
                self.values[current] = self.anchor(name, pin)
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin in pins if input_pin != pin and not self.netlist.is_output(cell, input_pin) and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            words = {input_pin: self.values[pins[input_pin]] for input_pin in pins if not self.netlist.is_output(cell, input_pin)}
            if cell in GENERIC_GATES:
                self.values[current] = GENERIC_GATES[cell](words)
            else:
                self.values[current] = self.netlist.library.functions[(cell, pin)](defaultdict(int, words))
            stack.pop()
        return self.values[net]

    def next_state(self, name):
        cell, pins = self.netlist.instances[name]
        words = defaultdict(int, {pin: self.value(net) for pin, net in pins.items() if not self.netlist.is_output(cell, pin)})
        if GENERIC_STATE.match(cell):
            return generic_next_state(cell, words, self.value(pins["Q"]))
        return self.netlist.library.next_state[cell](words)


def generic_next_state(cell, words, state):
    """Next state of a generic Yosys flip-flop, its asynchronous set and reset aside."""
    kind, flags = re.match(r"\$_(\w+?)_(\w+)_$", cell).groups()

    def active(pin, polarity):
        return words[pin] if polarity == "P" else MASK ^ words[pin]

    data = words["D"]
    if kind in ("DFF", "DFFE"):
        if kind == "DFFE":
            enable = active("E", flags[-1])
            return (data & enable | state & (MASK ^ enable)) & MASK
        return data
    if kind in ("SDFF", "SDFFE", "SDFFCE"):
        reset = active("R", flags[1])
        value = MASK if flags[2] == "1" else 0
        if kind == "SDFF":
            return (value & reset | data & (MASK ^ reset)) & MASK
        enable = active("E", flags[3])
        if kind == "SDFFE":
            loaded = data & enable | state & (MASK ^ enable)
            return (value & reset | loaded & (MASK ^ reset)) & MASK
        loaded = (value & reset | data & (MASK ^ reset))
        return (loaded & enable | state & (MASK ^ enable)) & MASK
    raise ValueError(f"no next state for {cell}")


def register_signal(name):
    """A register's signal: its cell's name without the kind of flip-flop that Yosys appends."""
    return name.split("$")[0]


def match_registers(left, right, fixed_ports, rounds=30):
    """Pair the registers of two netlists: by name, by signal, then by their next-state functions.

    Unpaired registers start in one class on both sides and share its random value. Each round
    splits the classes by the next-state values, until no class splits. A class left with one
    register on each side is a pair.
    """
    left_registers = {name for name in left.instances if left.is_register(name)}
    right_registers = {name for name in right.instances if right.is_register(name)}
    pairs = {name: name for name in left_registers & right_registers}
    right_by_signal = {register_signal(name): name for name in right_registers - left_registers}
    for name in left_registers - right_registers:
        if register_signal(name) in right_by_signal:
            pairs[name] = right_by_signal.pop(register_signal(name))
    paired_right = set(pairs.values())
    unpaired_left = {name for name in left_registers if name not in pairs}
    unpaired_right = {name for name in right_registers if name not in paired_right}
    classes = {("left", name): 0 for name in unpaired_left}
    classes.update({("right", name): 0 for name in unpaired_right})
    for _ in range(rounds):
        if not classes:
            break
        left_keys = {name: f"class:{classes[('left', name)]}" for side, name in classes if side == "left"}
        right_keys = {right_name: left_name for left_name, right_name in pairs.items()}
        right_keys.update({name: f"class:{classes[('right', name)]}" for side, name in classes if side == "right"})
        left_simulator = Simulator(left, fixed_ports, left_keys)
        right_simulator = Simulator(right, fixed_ports, right_keys)
        signatures = {}
        for side, name in classes:
            simulator = left_simulator if side == "left" else right_simulator
            signatures[(side, name)] = (classes[(side, name)], simulator.next_state(name))
        numbers = {}
        refined = {member: numbers.setdefault(signature, len(numbers)) for member, signature in signatures.items()}
        stable = len(numbers) == len(set(classes.values()))
        classes = refined
        if stable:
            break
    members = defaultdict(lambda: {"left": [], "right": []})
    for (side, name), number in classes.items():
        members[number][side].append(name)
    for group in members.values():
        if len(group["left"]) == 1 and len(group["right"]) == 1:
            pairs[group["left"][0]] = group["right"][0]
    unpaired_left = sorted(name for name in left_registers if name not in pairs)
    paired_right = set(pairs.values())
    unpaired_right = sorted(name for name in right_registers if name not in paired_right)
    return pairs, unpaired_left, unpaired_right
