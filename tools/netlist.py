#!/usr/bin/env python3
"""Reads a flat gate netlist with its Liberty and LEF views, for the equivalence jobs."""
import argparse
import collections
import gzip
import re
import sys

SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*\Z")
TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)
LIBERTY_TOKEN = re.compile(
    r"/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*\{|(\})|"
    r"\b(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*?)\"?\s*;", re.S)


def fail(message):
    sys.exit(f"netlist: {message}")


def plain(name):
    """Escaped identifiers that need no escape are the same net as the plain name."""
    if name.startswith("\\") and SIMPLE_NAME.match(name[1:]):
        return name[1:]
    return name


# Liberty: pin directions, output functions and the kind of each cell
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_tie(self):
        outputs = self.outputs()
        return (not self.inputs() and len(outputs) == 1
                and self.functions.get(outputs[0], "").strip() in ("0", "1"))

    def is_box(self):
        return not self.sequential and not self.clock_gate and not self.functions


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, close, key, value = match.groups()
            if not (group or close or key):
                continue
            if close:
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
                continue
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, Cell(argument))
                elif group in ("ff", "latch", "statetable") and cell:
                    cell.sequential = True
                continue
            scope, name = stack[-1] if stack else (None, None)
            if cell and scope in ("pin", "bus") and len(stack) == 3:
                if key == "direction":
                    cell.directions[name] = value.strip()
                elif key == "function":
                    cell.functions[name] = value
            elif cell and key == "clock_gating_integrated_cell":
                cell.clock_gate = True
    return cells


# LEF: pins and their use, to tell physical-only cells
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {})
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                    macro[pin] = "SIGNAL"
                elif words[0] == "USE" and pin is not None:
                    macro[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif macro is not None and pin is None and words[1] in macros:
                        macro = None
    return macros


# Verilog: the statements of the top module, with their place in the text
class Instance:
    def __init__(self, master, name, start, end, master_span):
        self.master = master
        self.name = name
        self.start = start
        self.end = end
        self.master_span = master_span
        self.pins = {}


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.text = handle.read()
        self.top = top
        self.modules = set()
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.endmodule = None
        self._parse()

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            escaped, word, number, comment, mark = match.groups()
            if comment:
                continue
            if escaped:
                yield "name", plain(escaped), match.start(), match.end()
            elif word:
                yield "name", word, match.start(), match.end()
            elif number:
                yield "number", number, match.start(), match.end()
            else:
                yield "mark", mark, match.start(), match.end()

    def _parse(self):
        statement = []
        module = None
        for token in self._tokens():
            kind, value, start, end = token
            if kind == "name" and value == "endmodule" and not statement:
                if module == self.top:
                    self.endmodule = start
                module = None
                continue
            statement.append(token)
            if kind == "mark" and value == ";":
                first = statement[0][1]
                if first == "module":
                    module = statement[1][1]
                    self.modules.add(module)
                elif module == self.top:
                    self._statement(statement)
                statement = []
        if self.endmodule is None:
            fail(f"no module {self.top}")

    def _statement(self, tokens):
        first = tokens[0][1]
        if first in ("input", "output", "inout", "wire"):
            self._declaration(tokens)
        elif first == "assign":
            equals = next(index for index, token in enumerate(tokens) if token[1] == "=")
            self.assigns.append((self._nets(tokens[1:equals]), self._nets(tokens[equals + 1:-1])))
        elif first in ("reg", "supply0", "supply1", "parameter", "localparam"):
            fail(f"unexpected '{first}' in the netlist at offset {tokens[0][2]}")
        else:
            self._instance(tokens)

    def _declaration(self, tokens):
        direction = tokens[0][1]
        body = [token for token in tokens[1:-1] if token[1] != "wire"]
        width = None
        if body and body[0][1] == "[":
            width = (int(body[1][1]), int(body[3][1]))
            body = body[5:]
        for token in body:
            if token[0] == "name":
                if width:
                    self.ranges[token[1]] = width
                if direction != "wire":
                    self.ports[token[1]] = direction

    def _instance(self, tokens):
        master, name = tokens[0], tokens[1]
        index = 2
        if name[1] == "#":
            depth = 0
            while True:
                mark = tokens[index][1]
                depth += {"(": 1, ")": -1}.get(mark, 0)
                index += 1
                if depth == 0:
                    break
            name = tokens[index]
            index += 1
        if master[0] != "name" or name[0] != "name" or tokens[index][1] != "(":
            fail(f"cannot read the statement at offset {master[2]}")
        instance = Instance(master[1], name[1], master[2], tokens[-1][3], (master[2], master[3]))
        index += 1
        while tokens[index][1] != ")":
            if tokens[index][1] == ",":
                index += 1
                continue
            if tokens[index][1] != ".":
                fail(f"instance {instance.name} has a connection by order, which is not read")
            pin = tokens[index + 1][1]
            depth = 0
            index += 2
            expression = []
            while True:
                mark = tokens[index][1]
                if tokens[index][0] == "mark" and mark == "(":
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                elif tokens[index][0] == "mark" and mark == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                expression.append(tokens[index])
                index += 1
            instance.pins[pin] = self._nets(expression)
        self.instances.append(instance)

    def _nets(self, tokens):
        """The bits that an expression names, MSB first; constants are '0' and '1'."""
        bits = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index][0], tokens[index][1]
            if kind == "number":
                constant = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)\Z", value)
                if constant:
                    size, base, digits = constant.groups()
                    number = int(digits.replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
                    width = int(size) if size else 32
                    bits.extend("1" if number >> bit & 1 else "0" for bit in reversed(range(width)))
                else:
                    fail(f"a constant that is not read ({value}) in a connection")
                index += 1
            elif kind == "name":
                if index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                    high = int(tokens[index + 2][1])
                    if tokens[index + 3][1] == ":":
                        low = int(tokens[index + 4][1])
                        index += 6
                    else:
                        low = high
                        index += 4
                    bits.extend(self._range(value, high, low))
                elif value in self.ranges:
                    bits.extend(self._range(value, *self.ranges[value]))
                    index += 1
                else:
                    bits.append(value)
                    index += 1
            else:
                index += 1
        return bits

    @staticmethod
    def _range(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def port_bits(self, direction):
        bits = set()
        for port, port_direction in self.ports.items():
            if port_direction != direction:
                continue
            if port in self.ranges:
                bits.update(self._range(port, *self.ranges[port]))
            else:
                bits.add(port)
        return bits

    def write(self, path, removed=(), masters=None):
        """Writes the text without the removed instances, with masters swapped where named."""
        edits = []
        for instance in removed:
            start = self.text.rfind("\n", 0, instance.start) + 1
            if self.text[start:instance.start].strip():
                start = instance.start
            end = instance.end
            if self.text.startswith("\n", end):
                end += 1
            edits.append((start, end, ""))
        for instance, master in (masters or {}).items():
            edits.append((*instance.master_span, master))
        edits.sort()
        pieces = []
        position = 0
        for start, end, replacement in edits:
            pieces.append(self.text[position:start])
            pieces.append(replacement)
            position = end
        pieces.append(self.text[position:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))


def connections(netlist, cells):
    """Drivers and readers of every net bit, from the Liberty directions."""
    drivers = collections.defaultdict(list)
    readers = collections.defaultdict(list)
    for instance in netlist.instances:
        cell = cells.get(instance.master)
        if cell is None:
            continue
        for pin, bits in instance.pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                fail(f"{instance.name} connects pin {pin}, which {instance.master} lacks")
            for position, bit in enumerate(bits):
                pin_bit = f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else pin
                if direction == "output":
                    drivers[bit].append((instance, pin_bit))
                else:
                    readers[bit].append((instance, pin_bit))
    for targets, sources in netlist.assigns:
        for target, source in zip(targets, sources):
            drivers[target].append((None, source))
            readers[source].append((None, target))
    return drivers, readers


# preparation for the checker: physical-only cells out, spares counted
def physical_only(netlist, cells, macros):
    removed = []
    counts = collections.Counter()
    for instance in netlist.instances:
        if instance.master in cells or instance.master in netlist.modules:
            continue
        pins = macros.get(instance.master)
        if pins is None:
            fail(f"{instance.name}: {instance.master} has neither a Liberty nor a LEF view")
        logic = sorted(pin for pin, use in pins.items() if use not in ("POWER", "GROUND"))
        if logic:
            fail(f"{instance.name}: {instance.master} has logic pins ({', '.join(logic)}) but no Liberty view")
        connected = sorted(pin for pin, bits in instance.pins.items() if bits)
        if connected:
            fail(f"{instance.name}: the physical-only {instance.master} connects {', '.join(connected)}")
        removed.append(instance)
        counts[instance.master] += 1
    return removed, counts


def dangling_spares(netlist, cells, prefix):
    """Splits the spares into those with every input tied and no output read outside the
    spares, and those in use, with the reason."""
    drivers, readers = connections(netlist, cells)
    outputs = netlist.port_bits("output") | netlist.port_bits("inout")
    candidates = {instance.name: instance for instance in netlist.instances
                  if instance.name.lstrip("\\").startswith(prefix) and instance.master in cells}
    used = {}

    def tied(bit):
        if bit in ("0", "1"):
            return True
        sources = drivers.get(bit, [])
        return len(sources) == 1 and sources[0][0] is not None and cells[sources[0][0].master].is_tie()

    changed = True
    while changed:
        changed = False
        for name, instance in list(candidates.items()):
            cell = cells[instance.master]
            reason = None
            for pin in cell.inputs():
                bits = instance.pins.get(pin)
                if not bits or not all(tied(bit) for bit in bits):
                    reason = f"input {pin} is not tied"
                    break
            for pin, bits in instance.pins.items():
                if reason:
                    break
                direction = cell.directions[pin]
                if direction == "output":
                    for bit in bits:
                        if bit in outputs or any(reader is None or reader.name not in candidates
                                                 for reader, _ in readers.get(bit, [])):
                            reason = f"output {pin} is read"
                elif direction != "input":
                    reason = f"pin {pin} is {direction}"
            if reason:
                used[name] = reason
                del candidates[name]
                changed = True
    return list(candidates.values()), used


def prepare(args):
    cells = read_liberty(args.liberty)
    macros = read_lef(args.lef)
    netlist = Netlist(args.netlist, args.top)
    removed, counts = physical_only(netlist, cells, macros)
    listed = ", ".join(f"{master} {count}" for master, count in counts.most_common())
    print(f"physical-only cells removed: {len(removed)}" + (f" ({listed})" if listed else ""))
    if args.spare_prefix:
        dangling, used = dangling_spares(netlist, cells, args.spare_prefix)
        print(f"spares under {args.spare_prefix}: {len(dangling) + len(used)}, {len(dangling)} dangling, "
              f"{len(used)} in use, all left in the netlist")
        for name, reason in sorted(used.items()):
            print(f"  in use {name}: {reason}")
    netlist.write(args.output or args.netlist, removed)


def sweep(cells, readers, outputs, starts, visited):
    """Compare points and registers reached from the starts' outputs through logic alone."""
    points, registers = set(), []
    frontier = list(starts)
    while frontier:
        instance = frontier.pop()
        for pin in cells[instance.master].outputs():
            for bit in instance.pins.get(pin, []):
                if bit in outputs:
                    points.add(bit)
                for reader, reader_pin in readers.get(bit, []):
                    if reader is None:
                        fail("assign statements are not followed")
                    cell = cells[reader.master]
                    if cell.is_box() or cell.clock_gate:
                        points.add(f"{reader.name}/{reader_pin}")
                    elif reader.name in visited:
                        continue
                    elif cell.sequential:
                        # With scan_en at 0 only the D pin carries data into a register.
                        if reader_pin == "D":
                            visited.add(reader.name)
                            registers.append(reader)
                    else:
                        visited.add(reader.name)
                        frontier.append(reader)
    return points, registers


# faults and spares for the self-test
SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1",
         "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2", "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1"}


def mutate(args):
    """Swaps the first gate under the scope that feeds a register behind an output port."""
    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, args.top)
    _, readers = connections(netlist, cells)
    outputs = netlist.port_bits("output")
    for instance in netlist.instances:
        if not instance.name.lstrip("\\").startswith(args.scope):
            continue
        base, _, suffix = instance.master.partition("_")
        twin = f"{SWAPS.get(base)}_{suffix}"
        if base not in SWAPS or twin not in cells or \
                set(cells[twin].directions) != set(cells[instance.master].directions):
            continue
        _, registers = sweep(cells, readers, outputs, [instance], {instance.name})
        if not any(point in outputs for register in registers
                   for point in sweep(cells, readers, outputs, [register], {register.name})[0]):
            continue
        netlist.write(args.output, masters={instance: twin})
        print(f"{instance.name}: {instance.master} changed to {twin}")
        return
    fail(f"no gate under {args.scope} with a twin of another function feeds an output register")


def add_spares(args):
    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, args.top)
    for master in [args.tie] + args.masters:
        if master not in cells:
            fail(f"{master} is not in the Liberty files")
    lines = []
    for cluster in range(args.clusters):
        stem = f"{args.prefix}{cluster}"
        tie_pin = cells[args.tie].outputs()[0]
        lines.append(f" wire {stem}_tie;")
        lines.append(f" {args.tie} {stem}_tie_cell (.{tie_pin}({stem}_tie));")
        for master in args.masters:
            cell = cells[master]
            pins = [f".{pin}({stem}_tie)" for pin in cell.inputs()] + [f".{pin}()" for pin in cell.outputs()]
            lines.append(f" {master} {stem}_{master.split('_')[0]} ({', '.join(pins)});")
    text = netlist.text
    with open(args.output, "w") as handle:
        handle.write(text[:netlist.endmodule] + "\n".join(lines) + "\n" + text[netlist.endmodule:])
    print(f"{args.clusters * (len(args.masters) + 1)} spares added under {args.prefix}")


def connect_physical(args):
    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, args.top)
    inputs = sorted(netlist.port_bits("input"))
    for instance in netlist.instances:
        if instance.master not in cells and instance.master not in netlist.modules:
            start = netlist.text.index("(", instance.start)
            end = netlist.text.index(")", start)
            with open(args.output, "w") as handle:
                handle.write(netlist.text[:start + 1] + f".{args.pin}({inputs[0]})" + netlist.text[end:])
            print(f"{instance.name}: {instance.master} pin {args.pin} connected to {inputs[0]}")
            return
    fail("the netlist has no physical-only cell")


# compare points in the fan-out of some registers
def fanout(args):
    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, args.top)
    _, readers = connections(netlist, cells)
    outputs = netlist.port_bits("output")

    def reach(sources):
        """Each point reached, with the fewest registers passed on the way."""
        visited = {instance.name for instance in sources}
        levels = {}
        registers = sources
        level = 0
        while registers:
            points, registers = sweep(cells, readers, outputs, registers, visited)
            for point in points:
                levels.setdefault(point, level)
            level += 1
        return levels

    for prefix in args.registers:
        sources = [instance for instance in netlist.instances
                   if instance.name.lstrip("\\").startswith(prefix) and cells[instance.master].sequential]
        if not sources:
            fail(f"no register under {prefix}")
        union = reach(sources)
        if not union:
            print(f"{prefix}: {len(sources)} registers reach no compare point")
            continue
        counts = [len(reach([instance])) for instance in sources]
        print(f"{prefix}: {len(sources)} registers reach {len(union)} compare points, the nearest "
              f"{min(union.values())} registers on; each register reaches {min(counts)} to {max(counts)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def command(name, handler):
        sub = commands.add_parser(name)
        sub.add_argument("netlist")
        sub.add_argument("--top", default="prach_fe")
        sub.add_argument("--liberty", nargs="+", required=True)
        sub.set_defaults(handler=handler)
        return sub

    sub = command("prepare", prepare)
    sub.add_argument("--lef", nargs="+", required=True)
    sub.add_argument("--spare-prefix", default="")
    sub.add_argument("-o", "--output")
    sub = command("mutate", mutate)
    sub.add_argument("--scope", required=True)
    sub.add_argument("-o", "--output", required=True)
    sub = command("add-spares", add_spares)
    sub.add_argument("--prefix", required=True)
    sub.add_argument("--clusters", type=int, default=4)
    sub.add_argument("--tie", required=True)
    sub.add_argument("--masters", nargs="+", required=True)
    sub.add_argument("-o", "--output", required=True)
    sub = command("connect-physical", connect_physical)
    sub.add_argument("--pin", default="VDD")
    sub.add_argument("-o", "--output", required=True)
    sub = command("fanout", fanout)
    sub.add_argument("--registers", nargs="+", required=True)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
