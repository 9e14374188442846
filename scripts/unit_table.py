#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys
from collections import Counter, defaultdict

# first-level instances, unit names and what sets each size
UNITS = (
    ("u_regs", "register block",
     "address decode and the 35 answer and CONTROL bits"),
    ("u_loader", "configuration loader",
     "capture rows of both tap memories, pending taps and gains of both paths, "
     "memory pin registers, mostly flops"),
    ("u_path0", "path equalizer 0",
     "TAPS + 2 multipliers of 16 x 16 (FIR taps shared by I and Q, complex gain), "
     "each registered as two 16 x 8 partial products"),
    ("u_path1", "path equalizer 1",
     "as path equalizer 0"),
    ("u_corr", "correlator",
     "32 integrators of 20 bits, each with its own adder, the 32-word snapshot "
     "and the 21-entry drive sign history"),
    ("u_acc", "accumulator controller",
     "64-bit read-modify-write adder, 32-to-1 select of the 20-bit snapshot word, "
     "64 store flags, two 32-bit window counters"),
    ("u_reset_sync", "reset synchronizer",
     "two flops"),
    ("u_beam_input", "beam input register",
     "192 data bits behind 24 clock gates of 8 bits each, valid and overrun"),
    ("u_mix12 u_mixer_gate", "mixer stages 1 and 2",
     "20 adders of 13 and 14 bits, four constant products by 23170 (W^1, W^3), "
     "16 adders of 15 bits, registers of cycles 1 to 3"),
    ("u_mix3_*", "mixer stage 3",
     "for each partition four 16-bit adders and the 64-bit mixed word"),
    ("u_dwell", "dwell unit",
     "dwell input register, switch counters, a three-stage index pipe to each partition"),
    ("u_monitor", "monitor distribution",
     "monitor input register, a shared stage, a three-stage 24-bit pipe to each partition"),
    ("u_bridge", "APB bridge and top registers",
     "``cfg_`` bus registers to four partitions, request and response registers on both "
     "sides of the crossing, read data select, status counters"),
    ("u_core_reset_sync", "core reset synchronizer",
     "two flops"),
    ("u_part*", "partitions",
     "hardened partition, given in its own table"),
)

OWN = {
    "mpa_part": ("input and drive registers",
                 "144 input register bits of the mix, dwell, monitor and ``cfg_`` buses, "
                 "49-bit drive output register"),
    "mpa_top": ("top level logic", "logic of mpa_top outside its units"),
}

OTHER = ("other", "cells of no unit above")

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.S | re.X)

LIBERTY_TOKEN = re.compile(r"""
    (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<continuation>\\\r?\n)
  | (?P<symbol>[{};])
  | (?P<newline>\n)
  | (?P<text>[^"{};/\\\n]+|/|\\)
""", re.S | re.X)
LIBERTY_GROUP = re.compile(r"^([A-Za-z_][\w.]*)\s*\((.*)\)$", re.S)
LIBERTY_ATTRIBUTE = re.compile(r"^([A-Za-z_][\w.]*)\s*:\s*(.*)$", re.S)


class InputError(Exception):
    pass


class Lines:
    def __init__(self, text):
        self.starts = [match.end() for match in re.finditer("\n", text)]

    def at(self, position):
        return bisect.bisect_right(self.starts, position) + 1


# liberty

class Cell:
    def __init__(self, name, macro=False):
        self.name = name
        self.area = None
        self.flop = False
        self.macro = macro
        self.directions = {}


def liberty_statements(path, text, lines):
    statements = []
    pending = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{lines.at(position)}: unparsable Liberty text "
                             f"{text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind in ("text", "string"):
            pending.append(match.group())
        elif kind == "continuation":
            pending.append(" ")
        elif kind == "newline":
            # The memory views end some attributes at the line, without a semicolon.
            body = "".join(pending).strip()
            bare = re.sub(r'"(?:[^"\\]|\\.)*"', "", body)
            following = text[match.end():match.end() + 200].lstrip()
            if body and bare.count("(") == bare.count(")") and (
                    LIBERTY_ATTRIBUTE.match(body) or not following.startswith("{")):
                statements.append((body, ";", match.start()))
                pending = []
            else:
                pending.append(" ")
        elif kind == "symbol":
            statements.append(("".join(pending).strip(), match.group(), match.start()))
            pending = []
        position = match.end()
    if "".join(pending).strip():
        raise InputError(f"{path}: Liberty text after the last statement")
    return statements


def read_liberty(path, macro=False):
    text = open(path).read()
    lines = Lines(text)
    cells = {}
    stack = []
    for body, symbol, position in liberty_statements(path, text, lines):
        where = f"{path}:{lines.at(position)}"
        if symbol == "{":
            match = LIBERTY_GROUP.match(body)
            if not match:
                raise InputError(f"{where}: unparsable Liberty group {body!r}")
            group, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, argument))
            if len(stack) == 2 and group == "cell":
                cells[argument] = Cell(argument, macro)
            elif len(stack) == 3 and stack[1][0] == "cell" and group == "ff":
                cells[stack[1][1]].flop = True
            continue
        if symbol == "}":
            if body or not stack:
                raise InputError(f"{where}: unbalanced Liberty group")
            stack.pop()
            continue
        if not body:
            continue
        match = LIBERTY_ATTRIBUTE.match(body)
        if not match:
            if not LIBERTY_GROUP.match(body):
                raise InputError(f"{where}: unparsable Liberty statement {body!r}")
            continue
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        name, value = match.group(1), match.group(2).strip().strip('"')
        cell = cells[stack[1][1]]
        if len(stack) == 2 and name == "area":
            try:
                cell.area = float(value)
            except ValueError:
                raise InputError(f"{where}: area {value!r} of {cell.name} is no number")
        elif len(stack) == 3 and stack[2][0] in ("pin", "bus", "bundle") and name == "direction":
            cell.directions[stack[2][1]] = value

    if stack:
        raise InputError(f"{path}: {len(stack)} Liberty groups left open")
    if not cells:
        raise InputError(f"{path}: no cells in the Liberty")
    for cell in cells.values():
        if cell.area is None:
            raise InputError(f"{path}: cell {cell.name} has no area")
    return cells


# netlist

class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}
        self.unit = None


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.lines = Lines(self.text)
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = NETLIST_TOKEN.match(self.text, position)
            if not match:
                raise InputError(f"{path}:{self.lines.at(position)}: unparsable netlist text "
                                 f"{self.text[position:position + 40]!r}")
            if match.lastgroup not in ("space", "comment"):
                self.tokens.append((match.lastgroup, match.group(), match.start()))
            position = match.end()
        self.index = 0
        self.module = None
        self.ranges = {}
        self.inputs = set()
        self.aliases = []
        self.instances = []
        while self.peek()[0] != "end":
            if self.module is not None:
                self.fail("a second module, but the netlist must be flat")
            self.module_body()

    def fail(self, message):
        position = self.peek()[2]
        raise InputError(f"{self.path}:{self.lines.at(position)}: unparsable netlist, {message}")

    def peek(self, ahead=0):
        if self.index + ahead >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index + ahead]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("it ends early")
        if value is not None and token[1] != value:
            self.fail(f"expected {value!r}, found {token[1]!r}")
        if kind is not None and token[0] != kind:
            self.fail(f"expected a {kind}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, _ = self.peek()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {value!r}")
        self.index += 1
        return value[1:] if kind == "escaped" else value

    def number(self):
        return int(self.take(kind="number")[1])

    def module_body(self):
        self.take("module")
        self.module = self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(ansi=True)
                else:
                    self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
                self.take(";")
            elif value == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail(f"found {value!r} where a declaration or an instance should be")

    def declaration(self, ansi=False):
        kind = self.take()[1]
        if ansi and self.peek()[1] == "wire":
            self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.identifier()
            if bits is not None:
                self.ranges[name] = bits
            if kind == "input":
                self.inputs.update(self.expand(name))
            if ansi or self.peek()[1] != ",":
                return
            self.take(",")

    def expand(self, name, select=None):
        if select is None:
            if name not in self.ranges:
                return [name]
            select = self.ranges[name]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # bits of a connection, most significant first, None for a constant bit
    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            size = value.split("'")[0] if "'" in value else ""
            return [None] * (int(size) if size else 1)
        if kind in ("name", "escaped"):
            name = self.identifier()
            if kind == "escaped" or self.peek()[1] != "[":
                return self.expand(name)
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            if low == high:
                return [f"{name}[{high}]"]
            return self.expand(name, (high, low))
        if value == ")":
            return []
        self.fail(f"found {value!r} in a connection")

    def assignment(self):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            right = ([None] * (len(left) - len(right)) + right)[-len(left):]
            self.aliases.extend((a, b) for a, b in zip(left, right) if a is not None and b is not None)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        position = self.peek()[2]
        master = self.identifier()
        if self.peek()[1] == "#":
            self.fail(f"parameters on an instance of {master}")
        instance = Instance(master, self.identifier(), self.lines.at(position))
        if self.peek()[1] != "(":
            self.fail(f"{master} {instance.name} is followed by {self.peek()[1]!r}, not by connections")
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"connection by position on {instance.name}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = [bit for bit in self.expression() if bit is not None]
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(instance)


# attribution

def unit_of_first(first):
    for patterns, label, _ in UNITS:
        if any(fnmatch.fnmatchcase(first, pattern) for pattern in patterns.split()):
            return label
    return None


def connect(netlist, cells):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        if root(left) != root(right):
            parent[root(left)] = root(right)

    drivers = defaultdict(list)
    sinks = defaultdict(list)
    unknown = []
    for number, instance in enumerate(netlist.instances):
        cell = cells[instance.master]
        for pin, nets in instance.pins.items():
            direction = cell.directions.get(pin)
            if direction is None and cell.directions:
                raise InputError(f"{netlist.path}:{instance.line}: pin {pin} of {instance.master} "
                                 f"is not in the Liberty")
            for net in nets:
                if direction == "output":
                    drivers[root(net)].append(number)
                elif direction is None:
                    unknown.append((root(net), number))
                else:
                    sinks[root(net)].append(number)

    # a block without a Liberty drives a net only if nothing else does
    for net, number in unknown:
        if drivers.get(net) or net in netlist.inputs:
            sinks[net].append(number)
        else:
            drivers[net].append(number)

    fanout = [set() for _ in netlist.instances]
    fanin = [set() for _ in netlist.instances]
    for net, numbers in drivers.items():
        for driver in numbers:
            for sink in sinks.get(net, ()):
                fanout[driver].add(sink)
                fanin[sink].add(driver)
    return fanout, fanin


def attribute(netlist, cells, own):
    fanout, fanin = connect(netlist, cells)
    rank = {label: number for number, (_, label, _) in enumerate(UNITS)}
    rank[own] = -1

    # Synthesis keeps the names of registers and of cells placed by hand.
    # A first-level macro (a partition at the top) is a row of its own but
    # never pulls the logic around it into that row.
    labels = [None] * len(netlist.instances)
    spreads = [False] * len(netlist.instances)
    for number, instance in enumerate(netlist.instances):
        cell = cells[instance.master]
        first = re.sub(r"\[.*", "", instance.name.split(".")[0])
        if "." in instance.name or cell.macro:
            labels[number] = unit_of_first(first) or OTHER[0]
        elif cell.flop:
            labels[number] = unit_of_first(first) or own
        spreads[number] = labels[number] is not None and (not cell.macro or "." in instance.name)

    # other cells join the unit of the nearest named cells that they drive,
    # and failing that the unit of the nearest that drive them
    def spread(toward, away):
        frontier = [number for number in range(len(labels)) if spreads[number]]
        while frontier:
            candidates = sorted({other for number in frontier for other in away[number]
                                 if labels[other] is None})
            assigned = []
            for number in candidates:
                votes = Counter(labels[other] for other in toward[number] if spreads[other])
                if votes:
                    best = max(votes.values())
                    assigned.append((number, min((label for label, count in votes.items() if count == best),
                                                 key=lambda label: rank.get(label, len(rank)))))
            for number, label in assigned:
                labels[number] = label
                spreads[number] = True
            frontier = [number for number, _ in assigned]

    spread(fanout, fanin)
    spread(fanin, fanout)
    for number, instance in enumerate(netlist.instances):
        instance.unit = labels[number] or OTHER[0]


# table

def figure(value):
    return f"{round(value):,}"


def table(netlist, cells, title):
    module = netlist.module
    own, own_account = OWN.get(module, (f"{module} own logic", f"logic of {module} outside its units"))
    attribute(netlist, cells, own)

    rows = defaultdict(lambda: [0, 0, 0.0])
    macros = defaultdict(list)
    for instance in netlist.instances:
        cell = cells[instance.master]
        if cell.macro:
            macros[(instance.master, instance.unit)].append(instance.name)
            continue
        row = rows[instance.unit]
        row[0] += 1
        row[1] += cell.flop
        row[2] += cell.area

    accounts = {label: account for _, label, account in UNITS}
    accounts[own] = own_account
    accounts[OTHER[0]] = OTHER[1]
    patterns = {label: names for names, label, _ in UNITS}
    shown = [label for label in [own] + [label for _, label, _ in UNITS] if label in rows]
    shown.append(OTHER[0])

    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 26 9 8 11 46", ""]

    def add(*items):
        lines.append(f"   * - {items[0]}")
        lines.extend(f"     - {item}".rstrip() for item in items[1:])

    add("unit", "cells", "flops", "area (um2)", "size set by")
    total = [0, 0, 0.0]
    for label in shown:
        count, flops, area = rows.get(label, (0, 0, 0.0))
        name = label
        if label in patterns:
            name += " (" + ", ".join(f"``{pattern}``" for pattern in patterns[label].split()) + ")"
        add(name, figure(count), figure(flops), figure(area), accounts[label])
        total = [total[0] + count, total[1] + flops, total[2] + area]
    add("standard cells", figure(total[0]), figure(total[1]), figure(total[2]), "")

    for (master, unit), names in sorted(macros.items(), key=lambda item: sorted(item[1])[0]):
        listed = ", ".join(f"``{name}``" for name in sorted(names))
        area = cells[master].area
        if area is None:
            add(f"``{master}`` ({listed})", figure(len(names)), "", "", accounts.get(unit, ""))
        else:
            add(f"``{master}`` ({listed})", figure(len(names)), "", figure(area * len(names)),
                f"macro in the {unit}")
            total[2] += area * len(names)
        total[0] += len(names)
    if macros:
        add("cells and macros", figure(total[0]), figure(total[1]), figure(total[2]), "")

    if total[0] != len(netlist.instances):
        raise InputError(f"{total[0]} instances in the table, {len(netlist.instances)} in the netlist")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro")
    parser.add_argument("--macro", action="append", default=[],
                        help="hardened block without a Liberty, counted without area")
    parser.add_argument("--title")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        for path in args.macro_liberty:
            cells.update(read_liberty(path, macro=True))
        for name in args.macro:
            cells[name] = Cell(name, macro=True)
        netlist = Netlist(args.netlist)
        if not netlist.instances:
            raise InputError(f"{args.netlist}: no instances")
        missing = {}
        for instance in netlist.instances:
            if instance.master not in cells:
                missing.setdefault(instance.master, instance.line)
        if missing:
            listed = ", ".join(f"{master} (line {line})" for master, line in sorted(missing.items()))
            raise InputError(f"{args.netlist}: cells missing from the Liberty: {listed}")
        print(table(netlist, cells, args.title or f"``{netlist.module}`` by unit"))
    except (InputError, OSError) as error:
        sys.exit(f"unit_table: {error}")


if __name__ == "__main__":
    main()
