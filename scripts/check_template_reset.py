#!/usr/bin/env python3
"""Usage: check_template_reset.py NETLIST --liberty LIB [LIB ...] --macro CELL --pins PIN [PIN ...]

Passes when no register in front of the named pins of CELL has a clear or set connected and at
most one register behind those has, over all the pins together.
"""

import argparse
import re
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


# Liberty
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    """The file as nested (kind, arguments, attributes, children) groups."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as problem:
        raise Unreadable(f"cannot read {path}: {problem}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = []
            position += 2
            while position < count and tokens[position] not in (";", "}"):
                # A name followed by ( or : starts the next statement after a missing semicolon.
                if value and tokens[position + 1:position + 2] in (["("], [":"]):
                    break
                value.append(tokens[position])
                position += 1
            stack[-1][2][token] = " ".join(value).strip('"')
            continue
        if following == "(":
            end = position + 2
            arguments = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            if end >= count:
                raise Unreadable(f"{path}: unclosed argument list after {token}")
            if end + 1 < count and tokens[end + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1][2].setdefault(token + "()", []).append(arguments)
                position = end + 1
            continue
        raise Unreadable(f"{path}: cannot parse the Liberty text near '{token} {following}'")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces")
    return root


def expression_pins(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text or ""))


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.async_pins = set()
        self.data_pins = set()
        self.test_pins = set()
        self.gate_enable_pins = set()

    def pin_bits(self, pin):
        """Bit names of a pin in the order that a concatenation lists them."""
        if pin not in self.widths:
            return [pin]
        start, stop = self.widths[pin]
        step = -1 if start > stop else 1
        return [f"{pin}[{index}]" for index in range(start, stop + step, step)]

    def combinational(self):
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        return not self.sequential and not self.clock_gate and outputs and \
            all(pin in self.functions for pin in outputs)


def read_cells(paths):
    cells = {}
    for path in paths:
        root = liberty_groups(path)
        libraries = [group for group in root[3] if group[0] == "library"]
        if not libraries:
            raise Unreadable(f"{path}: no library group")
        for library in libraries:
            types = {}
            for group in library[3]:
                if group[0] == "type" and group[1]:
                    attributes = group[2]
                    try:
                        types[group[1][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
                    except (KeyError, ValueError):
                        raise Unreadable(f"{path}: type {group[1][0]} has no bit_from and bit_to")
            for group in library[3]:
                if group[0] == "cell" and group[1]:
                    cells[group[1][0]] = liberty_cell(path, group, types)
    return cells


def liberty_cell(path, group, types):
    cell = Cell(group[1][0])
    if "clock_gating_integrated_cell" in group[2]:
        cell.clock_gate = True
    for child in group[3]:
        kind, arguments, attributes, _ = child
        if kind == "pin" and arguments:
            liberty_pin(cell, arguments[0], attributes)
        elif kind == "bus" and arguments:
            bus_type = attributes.get("bus_type")
            if bus_type not in types:
                raise Unreadable(f"{path}: bus {arguments[0]} of {cell.name} has an unknown bus_type")
            cell.widths[arguments[0]] = types[bus_type]
            liberty_pin(cell, arguments[0], attributes)
        elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
            cell.sequential = True
            for key in ("clear", "preset"):
                cell.async_pins |= expression_pins(attributes.get(key))
            cell.data_pins |= expression_pins(attributes.get("next_state"))
            cell.data_pins |= expression_pins(attributes.get("data_in"))
        elif kind == "test_cell":
            for test in child[3]:
                if test[0] == "pin" and test[1] and \
                        test[2].get("signal_type") in ("test_scan_in", "test_scan_enable"):
                    cell.test_pins.add(test[1][0])
    cell.data_pins -= cell.test_pins
    cell.data_pins &= set(cell.directions)
    return cell


def liberty_pin(cell, name, attributes):
    direction = attributes.get("direction", "")
    if direction in ("input", "output", "inout"):
        cell.directions[name] = direction
    if "function" in attributes:
        cell.functions[name] = attributes["function"]
    if attributes.get("clock_gate_enable_pin") == "true":
        cell.gate_enable_pins.add(name)


# Verilog netlist
VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")


class Netlist:
    def __init__(self):
        self.vectors = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def constant_bits(token):
    match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1))
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as problem:
        raise Unreadable(f"cannot read {path}: {problem}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    statements = []
    line = 1
    counted = 0
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if not tokens:
            line += text.count("\n", counted, match.start())
            counted = match.start()
        tokens.append(match.group(0))
        if match.group(0) == ";":
            statements.append((line, tokens))
            tokens = []
    trailing = [token for token in tokens if token != "endmodule"]
    if trailing:
        raise Unreadable(f"{path}:{line}: statement without its semicolon")
    modules = 0
    for line, tokens in statements:
        while tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise Unreadable(f"{path}:{line}: a second module, the check reads flat netlists only")
        elif head in ("input", "output", "inout", "wire"):
            declaration(netlist, path, line, tokens)
        elif head == "assign":
            assignment(netlist, path, line, tokens)
        elif re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", head):
            instance(netlist, path, line, tokens)
        else:
            raise Unreadable(f"{path}:{line}: cannot parse the statement starting '{' '.join(tokens[:6])}'")
    if modules != 1:
        raise Unreadable(f"{path}: no module")
    return netlist


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def declaration(netlist, path, line, tokens):
    kind = tokens[0]
    position = 1
    span = None
    if tokens[position] == "[":
        try:
            close = tokens.index("]", position)
            msb, colon, lsb = tokens[position + 1:close]
            span = (int(msb), int(lsb))
        except ValueError:
            raise Unreadable(f"{path}:{line}: cannot parse the range of a {kind} declaration")
        position = close + 1
    names = [name_of(token) for token in tokens[position:-1] if token != ","]
    if not names or tokens[-1] != ";":
        raise Unreadable(f"{path}:{line}: cannot parse a {kind} declaration")
    for name in names:
        if span is not None:
            netlist.vectors[name] = span
        bits = expand_whole(netlist, name)
        if kind == "input":
            netlist.inputs.update(bits)
        elif kind == "output":
            netlist.outputs.update(bits)
        elif kind == "inout":
            raise Unreadable(f"{path}:{line}: inout port {name}")


def expand_whole(netlist, name):
    if name not in netlist.vectors:
        return [name]
    msb, lsb = netlist.vectors[name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression(netlist, path, line, tokens):
    """Bits of a connection, most significant first."""
    position = 0

    def parse():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if position + 1 < len(tokens) and re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                times = int(tokens[position])
                position += 2
                inner = parse_list("}")
                if tokens[position] != "}":
                    raise Unreadable(f"{path}:{line}: cannot parse a replication")
                position += 1
                return inner * times
            return parse_list("}")
        if re.fullmatch(r"\d+'.*", token):
            position += 1
            return constant_bits(token)
        if re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
            name = name_of(token)
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                close = tokens.index("]", position)
                inside = tokens[position + 1:close]
                position = close + 1
                if len(inside) == 1 and inside[0].isdigit():
                    return [f"{name}[{inside[0]}]"]
                if len(inside) == 3 and inside[1] == ":" and inside[0].isdigit() and inside[2].isdigit():
                    msb, lsb = int(inside[0]), int(inside[2])
                    step = -1 if msb > lsb else 1
                    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                raise Unreadable(f"{path}:{line}: cannot parse the select {name}[{' '.join(inside)}]")
            return expand_whole(netlist, name)
        raise Unreadable(f"{path}:{line}: cannot parse the connection near '{token}'")

    def parse_list(end):
        nonlocal position
        bits = []
        while True:
            bits.extend(parse())
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] == end:
                position += 1
                return bits
            raise Unreadable(f"{path}:{line}: cannot parse a concatenation near '{tokens[position]}'")

    try:
        bits = parse()
    except IndexError:
        raise Unreadable(f"{path}:{line}: connection cut short")
    if position != len(tokens):
        raise Unreadable(f"{path}:{line}: cannot parse the connection '{' '.join(tokens)}'")
    return bits


def assignment(netlist, path, line, tokens):
    try:
        equals = tokens.index("=")
    except ValueError:
        raise Unreadable(f"{path}:{line}: cannot parse an assign")
    left = expression(netlist, path, line, tokens[1:equals])
    right = expression(netlist, path, line, tokens[equals + 1:-1])
    if len(left) != len(right):
        raise Unreadable(f"{path}:{line}: assign of {len(right)} bits to {len(left)}")
    for target, source in zip(left, right):
        if target.startswith("1'b"):
            raise Unreadable(f"{path}:{line}: assign to a constant")
        netlist.aliases[target] = source


def instance(netlist, path, line, tokens):
    cell = name_of(tokens[0])
    position = 1
    if tokens[position] == "#":
        raise Unreadable(f"{path}:{line}: parameters on instance of {cell}")
    name = name_of(tokens[position])
    position += 1
    if tokens[position] != "(" or tokens[-2:] != [")", ";"]:
        raise Unreadable(f"{path}:{line}: cannot parse the statement starting '{' '.join(tokens[:6])}'")
    body = tokens[position + 1:-2]
    connections = {}
    index = 0
    while index < len(body):
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
            raise Unreadable(f"{path}:{line}: instance {name} has a connection that is not by name")
        pin = name_of(body[index + 1])
        depth = 0
        end = index + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(body):
                raise Unreadable(f"{path}:{line}: instance {name} has an unclosed connection")
        inner = body[index + 3:end]
        connections[pin] = expression(netlist, path, line, inner) if inner else []
        index = end + 1
        if index < len(body):
            if body[index] != ",":
                raise Unreadable(f"{path}:{line}: instance {name} lacks a comma between connections")
            index += 1
    if name in netlist.instances:
        raise Unreadable(f"{path}:{line}: instance {name} appears twice")
    netlist.instances[name] = (cell, connections)


# Connectivity
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        self.unknown = defaultdict(list)
        self.pins = {}
        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if cell is None:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)] if len(bits) > 1 else [pin]
                else:
                    if pin not in cell.directions:
                        raise Unreadable(f"instance {name} connects pin {pin}, which {cell_name} does not have")
                    names = cell.pin_bits(pin)
                    if len(names) != len(bits):
                        raise Unreadable(f"instance {name} connects {len(bits)} bits to {cell_name}/{pin} of {len(names)}")
                for bit_name, net in zip(names, bits):
                    net = netlist.canonical(net)
                    pins[bit_name] = net
                    if cell is None:
                        self.unknown[net].append(f"{name}/{bit_name}")
                    elif cell.directions[pin] != "input":
                        self.drivers[net].append((name, bit_name))
            self.pins[name] = pins

    def cell_of(self, name):
        return self.cells.get(self.netlist.instances[name][0])

    def driver(self, net):
        """('constant', value), ('port', net) or ('instance', name, pin) for a net."""
        net = self.netlist.canonical(net)
        if net.startswith("1'b"):
            if net == "1'bx":
                raise Unreadable("a traced pin is tied to an unknown constant")
            return ("constant", net[3:])
        drivers = self.drivers.get(net, [])
        port = net in self.netlist.inputs
        if len(drivers) + int(port) > 1:
            raise Unreadable(f"net {net} has {len(drivers) + int(port)} drivers")
        if port:
            return ("port", net)
        if drivers:
            return ("instance",) + drivers[0]
        if self.unknown.get(net):
            raise Unreadable(f"net {net} has no driver of known direction, only {', '.join(self.unknown[net][:3])}")
        raise Unreadable(f"net {net} has no driver")

    def cone(self, net):
        """Registers, ports and constants behind a net, through combinational cells."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            net = self.netlist.canonical(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            source = self.driver(net)
            if source[0] != "instance":
                found.add(source)
                continue
            name = source[1]
            cell = self.cell_of(name)
            if cell is None:
                raise Unreadable(f"net {net} comes from {name} ({self.netlist.instances[name][0]}), "
                                 "a cell that no Liberty file describes")
            if cell.sequential:
                found.add(("register", name))
                continue
            if not cell.combinational():
                raise Unreadable(f"net {net} comes from {name} ({cell.name}), neither a register nor combinational")
            inputs = [pin_net for pin, pin_net in self.pins[name].items()
                      if cell.directions.get(pin.split("[")[0]) == "input"]
            if not any(direction == "input" for direction in cell.directions.values()):
                found.add(("constant", cell.functions[source[2].split("[")[0]]))
            stack.extend(inputs)
        return found

    def clear_nets(self, name):
        """Nets on the register's clear and set pins that are not tied to a constant."""
        cell = self.cell_of(name)
        nets = []
        for pin in sorted(cell.async_pins):
            net = self.pins[name].get(pin)
            if net is None:
                continue
            tied = {kind for kind, *_ in self.cone(net)} == {"constant"}
            if not tied:
                nets.append(f"{pin} on {net}")
        return nets

    def clock_enables(self, name):
        """Enable pins of the clock gates in front of a register's clock."""
        cell = self.cell_of(name)
        nets = []
        clocks = [pin for pin in self.pins[name] if pin not in cell.data_pins and pin not in cell.async_pins
                  and pin not in cell.test_pins and cell.directions.get(pin) == "input"]
        stack = [self.pins[name][pin] for pin in clocks]
        seen = set()
        while stack:
            net = self.netlist.canonical(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            source = self.driver(net)
            if source[0] != "instance":
                continue
            gate = source[1]
            gate_cell = self.cell_of(gate)
            if gate_cell is None:
                raise Unreadable(f"the clock of {name} comes from {gate}, a cell that no Liberty file describes")
            if gate_cell.clock_gate:
                nets.extend((gate, self.pins[gate][pin]) for pin in sorted(gate_cell.gate_enable_pins)
                            if pin in self.pins[gate])
            elif gate_cell.combinational():
                stack.extend(pin_net for pin, pin_net in self.pins[gate].items()
                             if gate_cell.directions.get(pin) == "input")
            else:
                raise Unreadable(f"the clock of {name} comes from {gate} ({gate_cell.name}), a register")
        return nets


def label(source):
    if source[0] == "register":
        return source[1]
    if source[0] == "port":
        return f"port {source[1]}"
    return f"constant {source[1]}"


def check(arguments):
    cells = read_cells(arguments.liberty)
    netlist = read_netlist(arguments.netlist)
    design = Design(netlist, cells)
    macros = [name for name, (cell, _) in netlist.instances.items() if cell == arguments.macro]
    if len(macros) != 1:
        raise Unreadable(f"{len(macros)} instances of {arguments.macro}, not one")
    macro = macros[0]
    macro_cell = cells.get(arguments.macro)
    if macro_cell is None:
        raise Unreadable(f"no Liberty file describes {arguments.macro}")
    print(f"template reset: {arguments.netlist}, macro {macro} ({arguments.macro})")

    # Capture registers
    captures = defaultdict(set)
    for pin in arguments.pins:
        if macro_cell.directions.get(pin) != "input":
            raise Unreadable(f"{arguments.macro} has no input pin {pin}")
        for bit in macro_cell.pin_bits(pin):
            net = design.pins[macro].get(bit)
            if net is None:
                raise Unreadable(f"{macro}/{bit} is not connected")
            behind = design.cone(net)
            for source in behind:
                if source[0] == "register":
                    captures[source[1]].add(pin)
                elif source[0] == "port":
                    print(f"pin {bit}: straight from port {source[1]}")
            if not any(source[0] == "register" for source in behind):
                print(f"pin {bit}: no register, {', '.join(sorted(label(source) for source in behind))}")
    if not captures:
        raise Unreadable(f"no capture register in front of {macro}")

    # Source registers
    faults = []
    cleared = {}
    for capture in sorted(captures):
        cell = design.cell_of(capture)
        data = sorted(cell.data_pins & set(design.pins[capture]))
        if not data:
            raise Unreadable(f"capture register {capture} ({cell.name}) has no data pin connected")
        behind = set()
        for pin in data:
            behind |= design.cone(design.pins[capture][pin])
        for gate, net in design.clock_enables(capture):
            behind |= design.cone(net)
        own = design.clear_nets(capture)
        if own:
            faults.append(f"capture register {capture} has {', '.join(own)}")
        parts = []
        for source in sorted(behind, key=label):
            text = label(source)
            if source[0] == "register":
                clears = design.clear_nets(source[1])
                if clears:
                    cleared[source[1]] = clears
                    text += f" ({', '.join(clears)})"
                else:
                    text += " (no clear)"
            parts.append(text)
        print(f"capture {capture} [{' '.join(sorted(captures[capture]))}] "
              f"{'clear ' + ', '.join(own) if own else 'no clear'}: {'; '.join(parts)}")

    print(f"template reset: {len(captures)} capture registers, source registers with a clear or set: {len(cleared)}")
    for name in sorted(cleared):
        print(f"cleared source {name}: {', '.join(cleared[name])}")
    if len(cleared) > 1:
        faults.append(f"{len(cleared)} source registers have a clear or set connected, at most 1 may")
    for fault in faults:
        print(f"TEMPLATE RESET FAULT: {fault}")
    if faults:
        print(f"TEMPLATE RESET FAIL: {len(faults)} faults, {len(cleared)} cleared source registers "
              f"behind {len(captures)} capture registers")
        return 1
    named = f" ({', '.join(sorted(cleared))})" if cleared else ""
    print(f"TEMPLATE RESET PASS: {len(captures)} capture registers, cleared source registers: {len(cleared)}{named}")
    return 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--pins", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        status = check(arguments)
    except Unreadable as problem:
        print(f"TEMPLATE RESET NOT RUN: {problem}")
        status = 1
    except Exception as problem:
        print(f"TEMPLATE RESET NOT RUN: {type(problem).__name__}: {problem}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
