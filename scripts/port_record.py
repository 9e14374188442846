#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import Counter

# kit cells behind each wrapper
KIT_CELLS = {
    "ihp": {
        "tap_ram": "RM_IHPSG13_1P_256x64_c2_bm_bist",
        "acc_ram": "RM_IHPSG13_1P_64x64_c2_bm_bist",
        "clock_gate": "sg13g2_slgcp_1",
    },
    "sky130": {
        "tap_ram": "sky130_sram_1kbyte_1rw1r_32x256_8",
        "acc_ram": "sky130_sram_1kbyte_1rw1r_32x256_8",
        "clock_gate": "sky130_fd_sc_hd__sdlclkp_1",
    },
}
MEMORY_PREFIXES = ("RM_IHPSG13_", "sky130_sram_")
GATE_CELL = re.compile(r"(^|_)s?l?gcp_|dlclkp_")

# clock and driven inputs of each memory, whose other inputs are tied
MEMORY_PINS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": ("A_CLK", {"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"}),
    "RM_IHPSG13_1P_512x64_c2_bm_bist": ("A_CLK", {"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"}),
    "RM_IHPSG13_1P_64x64_c2_bm_bist": ("A_CLK", {"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"}),
    "sky130_sram_1kbyte_1rw1r_32x256_8": ("clk0", {"csb0", "web0", "addr0", "din0"}),
}

# instance names inside the wrappers
TAP_MACRO = re.compile(r"(^|\.)u_loader\.u_ram[01]?\.u_macro(_low|_high)?$")
ACC_MACRO = re.compile(r"(^|\.)u_acc\.u_ram\.u_macro(_low|_high)?$")
WRAPPER_GATE = re.compile(r"\.u_cell$")
INFERRED_GATE = re.compile(r"^clockgate\$_\d+$")
# a spare cluster's clock gate, placed by the layout flow (flow/spares.tcl)
SPARE_GATE = re.compile(r"^spare_\d+_\d+_\w+_\d+$")
SYNC_STAGE = re.compile(r"(^|\.)u_\w*_sync\.(meta_q|sync_q)(\$\S*)?$")
RESET_STAGE = re.compile(r"(^|\.)u_apb_slave\.u_(core_)?reset_sync\.(meta_q|sync_q)(\$\S*)?$")

GROUPS = (
    ("tap_ram", "tap_ram memory"),
    ("acc_ram", "acc_ram memory"),
    ("wrapper_gate", "clock_gate cell"),
    ("inferred_gate", "gate inferred by synthesis"),
    ("sync_first", "sync_cell first stage (meta_q)"),
    ("sync_second", "sync_cell second stage (sync_q)"),
    ("reset_first", "reset_sync_cell first stage (meta_q)"),
    ("reset_second", "reset_sync_cell second stage (sync_q)"),
    ("spare_gate", "spare clock gate of the layout"),
)

# present, absent or either, by level
# The flat sky130 build gets no gates from synthesis, and nothing there needs them.
EXPECTED = {
    "mpa_part": {"tap_ram": "present", "acc_ram": "present", "wrapper_gate": "present",
                 "inferred_gate": "present", "sync_first": "present", "sync_second": "present",
                 "reset_first": "absent", "reset_second": "absent", "spare_gate": "either"},
    "mpa_top": {"tap_ram": "absent", "acc_ram": "absent", "wrapper_gate": "present",
                "inferred_gate": "absent", "sync_first": "present", "sync_second": "present",
                "reset_first": "present", "reset_second": "present", "spare_gate": "either"},
    "mpa_top_sky130": {"tap_ram": "present", "acc_ram": "present", "wrapper_gate": "present",
                       "inferred_gate": "either", "sync_first": "present", "sync_second": "present",
                       "reset_first": "present", "reset_second": "present", "spare_gate": "absent"},
}

# liberty evaluation point
SLEW_NS = 0.1
LOAD_PF = 0.005


class InputError(Exception):
    pass


class Lines:
    def __init__(self, text):
        self.starts = [match.end() for match in re.finditer("\n", text)]

    def at(self, position):
        return bisect.bisect_right(self.starts, position) + 1


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: cannot read the {what} ({error.strerror})")
    except UnicodeDecodeError:
        raise InputError(f"{path}: the {what} is not text")


# netlist

NETLIST_CHUNK = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<directive>`[^\n]*)
  | (?P<end>;)
  | (?P<text>[^\\;/`]+|/)
""", re.S | re.X)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


class Netlist:
    def __init__(self, path, kit, level, stage):
        self.path = path
        self.kit = kit
        self.level = level
        self.stage = stage
        self.module = None
        self.instances = {}
        text = read_text(path, "netlist")
        lines = Lines(text)
        pieces = []
        start = 0
        position = 0
        while position < len(text):
            match = NETLIST_CHUNK.match(text, position)
            if not match:
                raise InputError(f"{path}:{lines.at(position)}: unparsable text {text[position:position + 40]!r}")
            kind = match.lastgroup
            if kind == "escaped":
                pieces.append(" " + match.group() + " ")
            elif kind == "text":
                pieces.append(match.group())
            elif kind == "end":
                body = "".join(pieces)
                lead = len(body) - len(body.lstrip())
                self.statement(body.strip(), f"{path}:{lines.at(start + lead)}")
                pieces = []
                start = match.end()
            position = match.end()
        rest = "".join(pieces).split()
        if rest != ["endmodule"]:
            raise InputError(f"{path}:{lines.at(start)}: expected endmodule at the end, found {' '.join(rest)[:60]!r}")
        if self.module is None:
            raise InputError(f"{path}: no module")

    def statement(self, body, where):
        words = body.split(None, 1)
        if not words:
            return
        if words[0] == "endmodule":
            raise InputError(f"{where}: a second module, but the netlist must be flat")
        if words[0] == "module":
            if self.module is not None:
                raise InputError(f"{where}: module inside module {self.module}")
            match = re.match(r"module\s+\\?(\S+?)\s*(\(|$)", body)
            if not match:
                raise InputError(f"{where}: unparsable module header")
            self.module = match.group(1)
            return
        if self.module is None:
            raise InputError(f"{where}: {words[0]!r} before the module header")
        if words[0] in DECLARATIONS:
            return
        match = INSTANCE.match(body)
        if not match or not re.match(r"^[A-Za-z_][\w$]*$", match.group(1)):
            raise InputError(f"{where}: unparsable statement {body[:60]!r}")
        cell, name, connections = match.groups()
        if name.startswith("\\"):
            name = name[1:]
        if name in self.instances:
            raise InputError(f"{where}: instance {name} appears twice")
        self.instances[name] = (cell, connections)


def classify(netlist):
    cells = KIT_CELLS[netlist.kit]
    memory_cells = {cells["tap_ram"], cells["acc_ram"]}
    counts = Counter()
    blocks = 0
    for name, (cell, connections) in netlist.instances.items():
        where = f"{netlist.path}: {cell} {name}"
        if cell.startswith(MEMORY_PREFIXES):
            if cell not in memory_cells:
                raise InputError(f"{where}: memory of a type that no {netlist.kit} wrapper uses")
            if TAP_MACRO.search(name):
                group = "tap_ram"
            elif ACC_MACRO.search(name):
                group = "acc_ram"
            else:
                raise InputError(f"{where}: memory outside tap_ram and acc_ram")
            if cell != cells[group]:
                raise InputError(f"{where}: {group} maps to {cells[group]} in {netlist.kit}")
            counts[group, cell] += 1
        elif cell == cells["clock_gate"]:
            if WRAPPER_GATE.search(name):
                counts["wrapper_gate", cell] += 1
            elif INFERRED_GATE.match(name):
                counts["inferred_gate", cell] += 1
            elif SPARE_GATE.match(name) and netlist.stage == "routed":
                counts["spare_gate", cell] += 1
            else:
                raise InputError(f"{where}: clock gate neither from clock_gate nor named as synthesis names its own")
        elif GATE_CELL.search(cell):
            raise InputError(f"{where}: clock gate of a type that no {netlist.kit} wrapper uses")
        elif SYNC_STAGE.search(name) or RESET_STAGE.search(name):
            if ".CLK(" not in connections.replace(" ", ""):
                raise InputError(f"{where}: synchronizer stage without a CLK pin")
            stage = RESET_STAGE.search(name)
            if stage:
                group = "reset_first" if stage.group(3) == "meta_q" else "reset_second"
            else:
                stage = SYNC_STAGE.search(name)
                group = "sync_first" if stage.group(2) == "meta_q" else "sync_second"
            counts[group, cell] += 1
        elif cell == "mpa_part":
            blocks += 1
    return counts, blocks


def check_expected(netlist, counts, errors):
    for group, label in GROUPS:
        total = sum(count for (name, _), count in counts.items() if name == group)
        expected = EXPECTED[netlist.level][group]
        if expected == "present" and total == 0:
            errors.append(f"{netlist.path}: no {label}, but {netlist.level} must have one")
        elif expected == "absent" and total:
            errors.append(f"{netlist.path}: {total} x {label}, but {netlist.level} has none")


# liberty

LIBERTY_ITEM = re.compile(r"""
    (?P<space>\s+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<name>[A-Za-z_][\w.]*)
""", re.S | re.X)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.lists = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Liberty:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path, "Liberty")
        self.lines = Lines(self.text)
        self.position = 0
        self.skip()
        name = self.name()
        if name != "library":
            self.fail(f"starts with {name!r}, not library")
        self.library = self.group(name)
        self.skip()
        if self.position != len(self.text):
            self.fail("text after the library group")

    def fail(self, message):
        raise InputError(f"{self.path}:{self.lines.at(self.position)}: unparsable Liberty, {message}")

    def peek(self):
        if self.position >= len(self.text):
            self.fail("it ends inside a group")
        return self.text[self.position]

    def skip(self):
        while self.position < len(self.text):
            match = LIBERTY_ITEM.match(self.text, self.position)
            if not match or match.lastgroup == "name":
                return
            self.position = match.end()

    def name(self):
        self.skip()
        match = LIBERTY_ITEM.match(self.text, self.position)
        if not match or match.lastgroup != "name":
            self.fail(f"expected a name at {self.text[self.position:self.position + 30]!r}")
        self.position = match.end()
        return match.group()

    def arguments(self):
        depth = 0
        start = self.position + 1
        while self.position < len(self.text):
            character = self.text[self.position]
            if character == '"':
                end = self.text.find('"', self.position + 1)
                if end < 0:
                    self.fail("unterminated string")
                self.position = end
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    self.position += 1
                    raw = self.text[start:self.position - 1].replace("\\\n", " ")
                    return [item.strip().strip('"') for item in re.findall(r'\s*("[^"]*"|[^,]+)', raw)]
            self.position += 1
        self.fail("unbalanced parentheses")

    def value(self):
        while self.peek() in " \t":
            self.position += 1
        if self.peek() == '"':
            end = self.text.find('"', self.position + 1)
            if end < 0:
                self.fail("unterminated string")
            value = self.text[self.position + 1:end]
            self.position = end + 1
            return value
        match = re.compile(r"[^;\n]*").match(self.text, self.position)
        self.position = match.end()
        return match.group().strip()

    def end_of_statement(self):
        while self.position < len(self.text) and self.text[self.position] in " \t":
            self.position += 1
        if self.position < len(self.text) and self.text[self.position] == ";":
            self.position += 1

    def group(self, kind):
        self.skip()
        if self.peek() != "(":
            self.fail(f"group {kind} has no arguments")
        group = Group(kind, self.arguments())
        self.skip()
        if self.peek() != "{":
            self.fail(f"group {kind} has no body")
        self.position += 1
        while True:
            self.skip()
            if self.peek() == "}":
                self.position += 1
                return group
            name = self.name()
            self.skip()
            character = self.peek()
            if character == ":":
                self.position += 1
                group.attributes[name] = self.value()
                self.end_of_statement()
            elif character == "(":
                start = self.position
                arguments = self.arguments()
                self.skip()
                if self.position < len(self.text) and self.text[self.position] == "{":
                    self.position = start
                    group.groups.append(self.group(name))
                else:
                    group.lists[name] = arguments
                    self.end_of_statement()
            else:
                self.fail(f"{name} followed by {character!r}")


def numbers(items, where):
    try:
        return [float(value) for item in items for value in item.split(",") if value.strip()]
    except ValueError:
        raise InputError(f"{where}: a table holds something other than numbers")


def lookup(table, templates, where):
    template = templates.get(table.arguments[0] if table.arguments else "scalar")
    values = numbers(table.lists.get("values", []), where)
    if table.arguments and table.arguments[0] == "scalar":
        if len(values) != 1:
            raise InputError(f"{where}: scalar table of {len(values)} values")
        return values[0]
    if template is None:
        raise InputError(f"{where}: table template {table.arguments[0]!r} is not defined")
    axes = []
    for index in ("1", "2"):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            break
        points = numbers(table.lists.get(f"index_{index}") or template.lists.get(f"index_{index}", []), where)
        if variable.endswith("transition"):
            target = SLEW_NS
        elif variable.endswith("capacitance"):
            target = LOAD_PF
        else:
            raise InputError(f"{where}: table variable {variable} is neither a slew nor a load")
        axes.append((points, target))
    size = 1
    for points, _ in axes:
        size *= len(points)
    if not axes or size != len(values):
        raise InputError(f"{where}: {len(values)} values do not fill the table's indices")

    # linear inside the table and beyond its edges, as timing does
    def weights(points, target):
        if len(points) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_left(points, target), 1), len(points) - 1)
        low, high = points[upper - 1], points[upper]
        fraction = (target - low) / (high - low)
        return [(upper - 1, 1.0 - fraction), (upper, fraction)]

    result = 0.0
    if len(axes) == 1:
        for column, weight in weights(*axes[0]):
            result += weight * values[column]
        return result
    columns = len(axes[1][0])
    for row, row_weight in weights(*axes[0]):
        for column, column_weight in weights(*axes[1]):
            result += row_weight * column_weight * values[row * columns + column]
    return result


def memory_timing(path):
    liberty = Liberty(path)
    library = liberty.library
    templates = {group.arguments[0]: group for group in library.find("lu_table_template") if group.arguments}
    cells = library.find("cell")
    if len(cells) != 1 or not cells[0].arguments:
        raise InputError(f"{path}: expected one cell, found {len(cells)}")
    cell = cells[0]
    name = cell.arguments[0]
    if name not in MEMORY_PINS:
        raise InputError(f"{path}: cell {name} is no memory that a wrapper uses")
    clock, driven = MEMORY_PINS[name]
    conditions = library.find("operating_conditions")
    if not conditions or not library.arguments:
        raise InputError(f"{path}: no operating conditions")
    corner = re.sub(r"_lib$", "", library.arguments[0].replace(name + "_", ""))
    corner = f"{corner} ({conditions[0].attributes.get('voltage', '?')} V, " \
             f"{conditions[0].attributes.get('temperature', '?')} C)"

    read = []
    setup = []
    hold = []

    def walk(group, pin):
        for child in group.groups:
            if child.kind in ("pin", "bus"):
                walk(child, re.sub(r"\[.*", "", child.arguments[0]))
            elif child.kind == "timing":
                if child.attributes.get("related_pin", "").strip('"') != clock:
                    continue
                kind = child.attributes.get("timing_type", "").strip('"')
                where = f"{path}: {pin} {kind}"
                if kind in ("rising_edge", "falling_edge"):
                    delays = [lookup(table, templates, where) for table in child.groups
                              if table.kind in ("cell_rise", "cell_fall")]
                    if not delays:
                        raise InputError(f"{where}: no delay table")
                    read.append((max(delays), kind.split("_")[0], pin))
                elif kind in ("setup_rising", "hold_rising"):
                    limits = [lookup(table, templates, where) for table in child.groups
                              if table.kind in ("rise_constraint", "fall_constraint")]
                    if not limits:
                        raise InputError(f"{where}: no constraint table")
                    if pin in driven:
                        (setup if kind == "setup_rising" else hold).append((max(limits), pin))

    walk(cell, None)
    if not read or not setup or not hold:
        raise InputError(f"{path}: {name} lacks a read arc, a setup or a hold from {clock}")
    edges = {edge for _, edge, _ in read}
    if len(edges) != 1:
        raise InputError(f"{path}: read data launched on both clock edges")
    def worst(limits):
        value = max(limits)[0]
        pins = sorted({pin for limit, pin in limits if limit > value - 0.0005})
        return value, "every driven input" if set(pins) == driven else ", ".join(pins)

    return {
        "cell": name,
        "corner": corner,
        "edge": edges.pop(),
        "read": max(read)[0],
        "setup": worst(setup),
        "hold": worst(hold),
    }


# report

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        if row is header:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="instances of the kit cells behind the wrappers, by level")
    parser.add_argument("--part", nargs=2, required=True, metavar=("SYNTH", "ROUTED"))
    parser.add_argument("--top", nargs=2, required=True, metavar=("SYNTH", "ROUTED"))
    parser.add_argument("--sky130", required=True, metavar="SYNTH")
    parser.add_argument("--liberty", action="append", required=True, metavar="MEMORY_LIB")
    parser.add_argument("--tap-memory", default=KIT_CELLS["ihp"]["tap_ram"],
                        help="the IHP cell behind tap_ram, RM_IHPSG13_1P_512x64_c2_bm_bist for the derivative T512")
    options = parser.parse_args()
    KIT_CELLS["ihp"]["tap_ram"] = options.tap_memory
    if options.tap_memory not in MEMORY_PINS:
        sys.exit(f"port_record: no pin list for tap memory {options.tap_memory}")

    errors = []
    columns = (
        ("part synth", options.part[0], "ihp", "mpa_part", "synthesized"),
        ("part routed", options.part[1], "ihp", "mpa_part", "routed"),
        ("top synth", options.top[0], "ihp", "mpa_top", "synthesized"),
        ("top routed", options.top[1], "ihp", "mpa_top", "routed"),
        ("sky130 synth", options.sky130, "sky130", "mpa_top_sky130", "synthesized"),
    )
    results = {}
    for label, path, kit, level, stage in columns:
        try:
            netlist = Netlist(path, kit, level, stage)
        except InputError as error:
            errors.append(str(error))
            continue
        expected_module = "mpa_part" if level == "mpa_part" else "mpa_top"
        if netlist.module != expected_module:
            errors.append(f"{path}: module {netlist.module}, expected {expected_module}")
            continue
        try:
            counts, blocks = classify(netlist)
        except InputError as error:
            errors.append(str(error))
            continue
        check_expected(netlist, counts, errors)
        if level == "mpa_top" and blocks == 0:
            errors.append(f"{path}: no mpa_part instance in the top")
        results[label] = (netlist, counts, blocks)

    timings = []
    for path in options.liberty:
        try:
            timings.append(memory_timing(path))
        except InputError as error:
            errors.append(str(error))
    in_use = {cell for cells in KIT_CELLS.values() for cell in cells.values() if cell in MEMORY_PINS}
    for name in sorted(in_use - {timing["cell"] for timing in timings}):
        errors.append(f"no Liberty read for {name}")

    if len(results) == len(columns):
        print("netlists")
        print(table(["column", "module", "stage", "instances", "file"],
                    [[label, netlist.module, netlist.stage, f"{len(netlist.instances):,}", netlist.path]
                     for label, (netlist, _, _) in results.items()]))
        print()

        # routing must keep every remapped cell of synthesis
        # spare clock gates come from the layout, not from synthesis
        for synth, routed in (("part synth", "part routed"), ("top synth", "top routed")):
            for group, label in GROUPS:
                if group == "spare_gate":
                    continue
                before = sum(count for (name, _), count in results[synth][1].items() if name == group)
                after = sum(count for (name, _), count in results[routed][1].items() if name == group)
                if before != after:
                    errors.append(f"{label}: {before} in {results[synth][0].path}, "
                                  f"{after} in {results[routed][0].path}")
        if results["top synth"][2] != results["top routed"][2]:
            errors.append(f"mpa_part instances: {results['top synth'][2]} synthesized, "
                          f"{results['top routed'][2]} routed")

        blocks = results["top routed"][2]
        header = ["group", "cell", "part synth", "part routed", "top synth", "top routed",
                  f"IHP chip (top + {blocks} x part)", "sky130 synth"]
        rows = []
        for group, label in GROUPS:
            cells = sorted({cell for _, counts, _ in results.values() for (name, cell) in counts if name == group})
            for cell in cells or ["-"]:
                row = [label, cell]
                for column in ("part synth", "part routed", "top synth", "top routed"):
                    row.append(results[column][1][group, cell])
                row.append(row[5] + blocks * row[3])
                row.append(results["sky130 synth"][1][group, cell])
                is_sky130 = cell.startswith("sky130_")
                rows.append([value if index < 2 or cell == "-" or (index == 7) == is_sky130 else "-"
                             for index, value in enumerate(row)])
        print("instances of the cells behind the wrappers")
        print(table(header, rows))
        print()

    if timings:
        print(f"memory read timing at {SLEW_NS} ns slews and {LOAD_PF * 1000:g} fF on the read data, ns")
        rows = []
        for timing in timings:
            rows.append([timing["cell"], timing["corner"], f"{timing['edge']} edge",
                         f"{timing['read']:.3f}", f"{timing['setup'][0]:.3f} ({timing['setup'][1]})",
                         f"{timing['hold'][0]:.3f} ({timing['hold'][1]})"])
        print(table(["cell", "corner", "read data from", "clock to read data", "worst setup", "worst hold"], rows))
        print()

    if errors:
        for error in errors:
            print(f"port-record: {error}", file=sys.stderr)
        print(f"port-record: FAIL, {len(errors)} errors", file=sys.stderr)
        return 1
    print("port-record: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
