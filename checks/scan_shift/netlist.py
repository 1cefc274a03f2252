# -----------------------------------------------------------------------------
# netlist.py
# Structural Verilog reader and scan chain tracer
# -----------------------------------------------------------------------------

import re

import liberty


class NetlistError(Exception):
    pass


class ChainError(Exception):
    pass


class Port:
    def __init__(self, name, direction, msb=None, lsb=None):
        self.name      = name
        self.direction = direction
        self.msb       = msb
        self.lsb       = lsb

    def bits(self):
        if self.msb is None:
            return [(self.name, None)]
        step = -1 if self.msb >= self.lsb else 1
        return [(self.name, index) for index in range(self.msb, self.lsb + step, step)]


class Instance:
    def __init__(self, master, name, connections, span):
        self.master      = master
        self.name        = name
        self.connections = connections
        self.span        = span
        self.line        = None


class Module:
    def __init__(self, name, path, text):
        self.name      = name
        self.path      = path
        self.text      = text
        self.span      = (0, 0)
        self.ports     = {}
        self.order     = []
        self.wires     = {}
        self.instances = []
        self.assigns   = []

    def declared(self, name):
        return self.ports.get(name) or self.wires.get(name)


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# =============================================================================
# Reading
# =============================================================================

LEXEME = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=\#])
  | (?P<other>.)
""", re.X | re.S)


def _lexemes(text, path):
    tokens = []
    for match in LEXEME.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[match.start():match.start() + 40]!r}")
        value = match.group()
        tokens.append((kind, value[1:] if kind == "escaped" else value, match.start()))
    return tokens


class _Reader:
    def __init__(self, text, path):
        self.path   = path
        self.text   = text
        self.tokens = _lexemes(text, path)
        self.index  = 0

    def offset(self):
        return self.tokens[self.index][2] if self.index < len(self.tokens) else len(self.text)

    def offset_after(self):
        kind, value, offset = self.tokens[self.index - 1]
        return offset + len(value) + (1 if kind == "escaped" else 0)

    def fail(self, message):
        line = self.text.count("\n", 0, self.offset()) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def keyword(self):
        return self.peek() if self.kind() == "name" else None

    def kind(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        if self.kind() not in ("name", "escaped"):
            self.fail(f"expected a name, found {self.peek()!r}")
        return self.take()

    def integer(self):
        if self.kind() != "number" or "'" in self.peek():
            self.fail(f"expected an integer, found {self.peek()!r}")
        return int(self.take())

    # An expression is a list of bits, most significant first. A bit is a (name, index) pair, a
    # constant '0', '1', 'x' or 'z', or ('*', name) for a whole net whose width is looked up later.
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if self.kind() == "number":
            return self.constant(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return [("*", name)]

    def constant(self, text):
        match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", text)
        if not match:
            self.fail(f"unsupported constant {text!r}")
        width = int(match.group(1))
        digits = match.group(2).replace("_", "").lower()
        return list(digits.rjust(width, "0")[-width:])


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error.strerror}")
    reader = _Reader(text, path)
    modules = {}
    while reader.peek() is not None:
        if reader.keyword() != "module":
            reader.fail(f"expected 'module', found {reader.peek()!r}")
        module = _module(reader, path, text)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    _number_lines(text, modules.values())
    return modules


def _module(reader, path, text):
    start = reader.offset()
    reader.take("module")
    module = Module(reader.identifier(), path, text)
    reader.take("(")
    while reader.peek() != ")":
        module.order.append(reader.identifier())
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    while True:
        keyword = reader.keyword()
        if keyword == "endmodule":
            reader.take()
            module.span = (start, reader.offset_after())
            break
        if keyword in ("input", "output", "inout", "wire"):
            _declaration(reader, module)
        elif keyword == "assign":
            _assign(reader, module)
        elif reader.kind() in ("name", "escaped"):
            _instance(reader, module)
        else:
            reader.fail(f"cannot read statement at {reader.peek()!r}")
    for name in module.order:
        if name not in module.ports:
            raise NetlistError(f"{path}: port {name} of {module.name} has no direction")
    return module


def _declaration(reader, module):
    keyword = reader.take()
    msb = lsb = None
    if reader.peek() == "[":
        reader.take("[")
        msb = reader.integer()
        reader.take(":")
        lsb = reader.integer()
        reader.take("]")
    while True:
        name = reader.identifier()
        if keyword == "wire":
            if name not in module.ports:
                module.wires[name] = Port(name, "wire", msb, lsb)
        else:
            module.ports[name] = Port(name, keyword, msb, lsb)
        if reader.peek() != ",":
            break
        reader.take(",")
    reader.take(";")


def _assign(reader, module):
    offset = reader.offset()
    reader.take("assign")
    left = reader.expression()
    reader.take("=")
    right = reader.expression()
    reader.take(";")
    module.assigns.append([left, right, offset])


def _instance(reader, module):
    start = reader.offset()
    master = reader.identifier()
    if reader.peek() == "#":
        reader.fail(f"parameters on an instance of {master} are not supported")
    name = reader.identifier()
    reader.take("(")
    connections = {}
    while reader.peek() != ")":
        if reader.peek() != ".":
            reader.fail(f"instance {name}: connections must be by name")
        reader.take(".")
        pin = reader.identifier()
        reader.take("(")
        connections[pin] = reader.expression() if reader.peek() != ")" else []
        reader.take(")")
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances.append(Instance(master, name, connections, (start, reader.offset_after())))


# Offsets to line numbers in one pass, since counting from the start for each statement is quadratic.
def _number_lines(text, modules):
    items = []
    for module in modules:
        items += [(instance.span[0], instance) for instance in module.instances]
        items += [(statement[2], statement) for statement in module.assigns]
    line, last = 1, 0
    for offset, item in sorted(items, key=lambda entry: entry[0]):
        line += text.count("\n", last, offset)
        last = offset
        if isinstance(item, Instance):
            item.line = line
        else:
            item[2] = line


# =============================================================================
# Connectivity
# =============================================================================

class Design:
    def __init__(self, cells, modules):
        self.cells   = cells
        self.modules = modules
        self.views   = {}
        self.traces  = {}

    def pin_bits(self, master, pin):
        """Direction and bit indices of a pin, most significant first"""
        if master in self.modules:
            port = self.modules[master].ports.get(pin)
            if port is None:
                return None, []
            return port.direction, [index for _, index in port.bits()]
        cell = self.cells.get(master)
        if cell is None or pin not in cell.pins:
            return None, []
        width = cell.pins[pin].width
        return cell.pins[pin].direction, ([None] if width == 1 else list(range(width - 1, -1, -1)))

    def view(self, name):
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]


class ModuleView:
    """Drivers and loads of every net bit of one module, with assigned nets merged"""

    def __init__(self, design, module):
        self.design  = design
        self.module  = module
        self.parent  = {}
        self.loads   = {}
        self.drivers = {}
        self.outputs = {}
        self._resolve()

    def net(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def expand(self, bits):
        expanded = []
        for bit in bits:
            if isinstance(bit, tuple) and bit[0] == "*":
                declared = self.module.declared(bit[1])
                expanded += declared.bits() if declared else [(bit[1], None)]
            else:
                expanded.append(bit)
        return expanded

    def _resolve(self):
        module = self.module

        # Assigns
        for left, right, line in module.assigns:
            left, right = self.expand(left), self.expand(right)
            if len(left) != len(right):
                raise NetlistError(f"{module.path}:{line}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if isinstance(source, str):
                    self.drivers.setdefault(self.net(target), []).append(("constant", source, None))
                else:
                    self.parent[self.net(target)] = self.net(source)

        # Ports
        for port in module.ports.values():
            table = self.drivers if port.direction == "input" else self.loads
            for bit in port.bits():
                table.setdefault(self.net(bit), []).append(("port", bit, None))

        # Instance pins
        for instance in module.instances:
            for pin, bits in instance.connections.items():
                direction, pin_bits = self.design.pin_bits(instance.master, pin)
                if direction is None:
                    if instance.master in self.design.modules or instance.master in self.design.cells:
                        raise NetlistError(f"{module.path}:{instance.line}: {instance.master} has no pin {pin}")
                    continue
                bits = self.expand(bits)
                if not bits:
                    continue
                if len(bits) != len(pin_bits):
                    raise NetlistError(f"{module.path}:{instance.line}: {instance.name}.{pin} takes "
                                       f"{len(pin_bits)} bits, given {len(bits)}")
                for bit, index in zip(bits, pin_bits):
                    if isinstance(bit, str):
                        continue
                    net = self.net(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, pin, index))
                        self.outputs[(instance.name, pin, index)] = net
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, index))


# =============================================================================
# Cell roles
# =============================================================================

class CellRole:
    """Scan flop, latch, buffer or inverter, with the input and the outputs that carry scan data"""

    def __init__(self, cell):
        self.kind    = None
        self.input   = None
        self.outputs = {}
        scan = _scan_flop(cell)
        latch = _latch(cell)
        inputs, outputs = cell.inputs(), cell.outputs()
        if scan:
            self.kind, self.input, self.outputs = "flop", "SI", scan
        elif latch:
            self.kind, self.input, self.outputs = "latch", latch[0], latch[1]
        elif len(inputs) == 1 and len(outputs) == 1:
            sense = liberty.follower(cell, inputs[0], outputs[0])
            if sense:
                self.kind, self.input, self.outputs = "follower", inputs[0], {outputs[0]: int(sense < 0)}


# Outputs that show the stored state, 1 where inverted
def _state_outputs(cell, state, inverse):
    outputs = {}
    for pin in cell.pins.values():
        if pin.direction != "output" or not pin.function:
            continue
        expression = liberty.Expression(pin.function)
        if not expression.names() <= {state, inverse}:
            continue
        values = [expression.evaluate({state: value, inverse: 1 - value}) for value in (0, 1)]
        if values in ([0, 1], [1, 0]):
            outputs[pin.name] = values[0]
    return outputs


# A scan flop stores SI, or its inverse, whatever its other inputs are once SE is high.
def _scan_flop(cell):
    if len(cell.flops) != 1 or "SI" not in cell.pins or "SE" not in cell.pins:
        return None
    args, attributes = cell.flops[0]
    next_state = liberty.Expression(attributes["next_state"])
    others = sorted(next_state.names() - {"SE", "SI"})
    stored = {}
    for scan_in in (0, 1):
        for combination in range(1 << len(others)):
            values = {name: (combination >> bit) & 1 for bit, name in enumerate(others)}
            values.update(SE=1, SI=scan_in)
            stored.setdefault(scan_in, set()).add(next_state.evaluate(values))
    if stored[0] not in ({0}, {1}) or stored[1] != {1 - next(iter(stored[0]))}:
        return None
    stores_inverted = stored[0] == {1}
    outputs = _state_outputs(cell, args[0], args[1] if len(args) > 1 else "")
    return {pin: sense ^ stores_inverted for pin, sense in outputs.items()}


# Inputs of a flop other than its clock, which a spare holds by ties
def _held_inputs(cell):
    clock = liberty.Expression(cell.flops[0][1]["clocked_on"]).names()
    return sorted(name for name in cell.inputs() if name not in clock)


def _latch(cell):
    if len(cell.latches) != 1 or cell.flops:
        return None
    args, attributes = cell.latches[0]
    data = liberty.Expression(attributes["data_in"])
    if len(data.names()) != 1:
        return None
    pin = next(iter(data.names()))
    stores_inverted = data.evaluate({pin: 0}) == 1
    outputs = _state_outputs(cell, args[0], args[1] if len(args) > 1 else "")
    return pin, {name: sense ^ stores_inverted for name, sense in outputs.items()}


# =============================================================================
# Chains
# =============================================================================

class Chain:
    def __init__(self, start):
        self.start    = start
        self.end      = None
        self.length   = 0
        self.parity   = 0
        self.flops    = []
        self.lockups  = []
        self.children = []


class Tracer:
    """Chains of each module from scan_in[k], through modules inside it, to scan_out[k]"""

    def __init__(self, design, scan_in="scan_in", scan_out="scan_out", spare_prefix="spare_"):
        self.design   = design
        self.scan_in  = scan_in
        self.scan_out = scan_out
        self.spare    = spare_prefix
        self.roles    = {}
        self.errors   = []
        self.partial  = {}

    def role(self, master):
        if master not in self.roles:
            cell = self.design.cells.get(master)
            self.roles[master] = CellRole(cell) if cell else None
        return self.roles[master]

    def trace(self, name):
        if name in self.design.traces:
            return self.design.traces[name]
        module = self.design.modules[name]
        for port, direction in ((self.scan_in, "input"), (self.scan_out, "output")):
            if port not in module.ports or module.ports[port].direction != direction:
                raise ChainError(f"{name} has no {port} {direction}")
        view = self.design.view(name)
        chains = {}
        self.design.traces[name] = chains
        for start in reversed(module.ports[self.scan_in].bits()):
            chain = Chain(start)
            try:
                self._follow(view, chain)
                chains[start] = chain
            except ChainError as error:
                self.errors.append(f"{name} {error}")
                self.partial[(name, start)] = chain
        return chains

    # Chain elements reached from a net through buffers and inverters, with the parity on the way
    def _terminals(self, view, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin, index in view.loads.get(net, []):
                if instance == "port":
                    if pin[0] == self.scan_out:
                        found.append(("port", pin, None, parity))
                    continue
                if instance.master in self.design.modules:
                    if pin == self.scan_in and (pin, index) in self.trace(instance.master):
                        found.append(("module", instance, (pin, index), parity))
                    continue
                role = self.role(instance.master)
                if role is None or role.kind is None or pin != role.input:
                    continue
                if role.kind != "follower":
                    found.append((role.kind, instance, None, parity))
                    continue
                for output, sense in role.outputs.items():
                    target = view.outputs.get((instance.name, output, None))
                    if target is not None:
                        stack.append((target, parity ^ sense))
        return list(dict.fromkeys(found))

    # Loads other than scan inputs on a net, through buffers and inverters. The mission-mode constraints
    # cut setup on paths from scan_in and from lockup latches, which holds only if nothing else reads them.
    def _strays(self, view, net):
        strays = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin, index in view.loads.get(net, []):
                if instance == "port":
                    if pin[0] != self.scan_out:
                        strays.append(f"port {bit_name(pin)}")
                    continue
                if instance.master in self.design.modules:
                    if pin != self.scan_in:
                        strays.append(f"{instance.name}/{pin}")
                    continue
                role = self.role(instance.master)
                if role is not None and role.kind == "follower" and pin == role.input:
                    for output in role.outputs:
                        target = view.outputs.get((instance.name, output, None))
                        if target is not None:
                            stack.append(target)
                elif role is None or role.kind is None or pin != role.input:
                    strays.append(f"{instance.name}/{pin}")
        return strays

    def _follow(self, view, chain):
        label = bit_name(chain.start)
        net = view.net(chain.start)
        strays = self._strays(view, net)
        if strays:
            raise ChainError(f"chain {label}: the port also drives {', '.join(strays[:4])}")
        visited = set()
        last = f"port {label}"
        while True:
            terminals = self._terminals(view, net)
            if not terminals:
                raise ChainError(f"chain {label}: broken after {last} (flop {chain.length}), "
                                 f"no scan input follows")
            if len(terminals) > 1:
                names = ", ".join(_terminal_name(terminal) for terminal in terminals[:4])
                raise ChainError(f"chain {label}: forks after {last} (flop {chain.length}) into {names}")
            kind, what, inner_start, parity = terminals[0]
            chain.parity ^= parity

            if kind == "port":
                expected = (self.scan_out, chain.start[1])
                if what != expected:
                    raise ChainError(f"chain {label}: ends at {bit_name(what)}, not at {bit_name(expected)}")
                chain.end = what
                return

            if (what.name, inner_start) in visited:
                raise ChainError(f"chain {label}: loops back to {what.name}")
            visited.add((what.name, inner_start))

            if kind == "module":
                inner = self.trace(what.master)[inner_start]
                chain.length += inner.length
                chain.parity ^= inner.parity
                chain.children.append((what, inner))
                net = view.outputs.get((what.name, inner.end[0], inner.end[1]))
                if net is None:
                    raise ChainError(f"chain {label}: {what.name}.{bit_name(inner.end)} is not connected")
                last = f"{what.name} ({bit_name(inner_start)} to {bit_name(inner.end)})"
                continue

            outputs = [(pin, sense) for pin, sense in self.role(what.master).outputs.items()
                       if (what.name, pin, None) in view.outputs]
            if len(outputs) != 1:
                raise ChainError(f"chain {label}: {what.name} ({what.master}) has "
                                 f"{len(outputs) or 'no'} connected outputs")
            pin, sense = outputs[0]
            chain.parity ^= sense
            if kind == "flop":
                chain.length += 1
                chain.flops.append(what.name)
            else:
                chain.lockups.append(what.name)
            net = view.outputs[(what.name, pin, None)]
            if kind != "flop":
                strays = self._strays(view, net)
                if strays:
                    raise ChainError(f"chain {label}: lockup {what.name} also drives {', '.join(strays[:4])}")
            last = what.name

    def scan_flops(self, name):
        flops = []
        for instance in self.design.modules[name].instances:
            role = self.role(instance.master)
            if role is not None and role.kind == "flop":
                flops.append(instance)
        return flops

    def idle_chains(self, name):
        """Chains of the modules inside this one that none of its own chains pass through"""
        used = set()
        for chain in self.trace(name).values():
            used.update((instance.name, inner.start) for instance, inner in chain.children)
        idle = []
        for instance in self.design.modules[name].instances:
            if instance.master in self.design.modules:
                for start in self.trace(instance.master):
                    if (instance.name, start) not in used:
                        idle.append(f"{instance.name}.{bit_name(start)}")
        return idle

    def _owners(self, name):
        owner = {}
        for (module, start), chain in self.partial.items():
            if module == name:
                owner.update((flop, start) for flop in chain.flops)
        for start, chain in self.trace(name).items():
            owner.update((flop, start) for flop in chain.flops)
        return owner

    def off_chain(self, name):
        """Scan flops on no whole chain, grouped by the chain that feeds them (None if none does), spares aside"""
        owner = self._owners(name)
        view = self.design.view(name)
        groups = {}
        for instance in self.scan_flops(name):
            if instance.name not in owner and not instance.name.startswith(self.spare):
                groups.setdefault(self._feeder(view, instance, owner), []).append(instance.name)
        return groups

    def spare_flops(self, name):
        """Spare scan flops on no chain: their count, and a fault for each whose inputs are not all tied"""
        owner = self._owners(name)
        view = self.design.view(name)
        count, faults = 0, []
        for instance in self.scan_flops(name):
            if instance.name in owner or not instance.name.startswith(self.spare):
                continue
            count += 1
            loose = [pin for pin in _held_inputs(self.design.cells[instance.master])
                     if not self._tied(view, instance.connections.get(pin))]
            if loose:
                faults.append(f"{name} spare flop {instance.name} is on no chain and its "
                              f"{', '.join(loose)} {'is' if len(loose) == 1 else 'are'} not tied")
        return count, faults

    # A constant, or the output of a tie cell (an output whose function names no input)
    def _tied(self, view, connection):
        bits = view.expand(connection or [])
        if len(bits) != 1:
            return False
        if isinstance(bits[0], str):
            return bits[0] in "01"
        drivers = view.drivers.get(view.net(bits[0]), [])
        if len(drivers) != 1:
            return False
        driver, pin, _ = drivers[0]
        if driver == "constant":
            return pin in "01"
        if driver == "port":
            return False
        cell = self.design.cells.get(driver.master)
        if cell is None or cell.flops or cell.latches or pin not in cell.pins:
            return False
        function = cell.pins[pin].function
        return bool(function) and not liberty.Expression(function).names()

    # Feeding chain, back through buffers, latches and loose flops
    def _feeder(self, view, instance, owner):
        seen = set()
        while instance.name not in seen:
            seen.add(instance.name)
            if instance.name in owner:
                return owner[instance.name]
            bits = view.expand(instance.connections.get(self.role(instance.master).input) or [])
            if len(bits) != 1 or isinstance(bits[0], str):
                return None
            drivers = view.drivers.get(view.net(bits[0]), [])
            if len(drivers) != 1 or drivers[0][0] == "constant":
                return None
            driver, pin, _ = drivers[0]
            if driver == "port":
                return pin if pin[0] == self.scan_in else None
            role = self.role(driver.master)
            if role is None or role.kind is None:
                return None
            instance = driver
        return None


def _terminal_name(terminal):
    kind, what, inner, _ = terminal
    if kind == "port":
        return bit_name(what)
    if kind == "module":
        return f"{what.name}.{bit_name(inner)}"
    return what.name


# =============================================================================
# Shift cone
# =============================================================================

class ShiftCone:
    """Instances that can reach a scan output while every scan enable is high"""

    def __init__(self, design, scan_out="scan_out"):
        self.design   = design
        self.scan_out = scan_out
        self.inputs   = {}
        self.cones    = {}

    def _needed(self, instance):
        if instance.master in self.design.modules:
            return self.cone(instance.master)[1]
        if instance.master not in self.inputs:
            cell = self.design.cells.get(instance.master)
            self.inputs[instance.master] = liberty.shift_inputs(cell) if cell else set()
        return self.inputs[instance.master]

    def cone(self, name):
        """Kept instance names and the input ports that they read"""
        if name in self.cones:
            return self.cones[name]
        module = self.design.modules[name]
        view = self.design.view(name)
        kept, ports, seen = set(), set(), set()
        work = [view.net(bit) for bit in module.ports[self.scan_out].bits()]
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for driver, pin, _ in view.drivers.get(net, []):
                if driver == "constant":
                    continue
                if driver == "port":
                    ports.add(pin[0])
                    continue
                if driver.name in kept:
                    continue
                kept.add(driver.name)
                for input_pin in self._needed(driver):
                    for bit in view.expand(driver.connections.get(input_pin, [])):
                        if isinstance(bit, tuple):
                            work.append(view.net(bit))
        self.cones[name] = (kept, ports)
        return self.cones[name]

    def text(self, name):
        """The module's netlist text without the instances outside its cone"""
        module = self.design.modules[name]
        kept = self.cone(name)[0]
        start, end = module.span
        pieces, position = [], start
        for instance in module.instances:
            if instance.name not in kept:
                pieces.append(module.text[position:instance.span[0]])
                position = instance.span[1]
        pieces.append(module.text[position:end])
        return "".join(pieces) + "\n"
