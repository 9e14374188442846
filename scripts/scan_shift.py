#!/usr/bin/env python3
"""Scan shift simulation of the placed partition and top: every chain is
traced in the netlist and then shifted, and each pattern must leave its own
chain after exactly the chain's number of flops."""

import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/scan_shift_tb.sv"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
MEMORIES = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
CHAINS = {"mpa_part": 8, "mpa_top": 37}
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}

# the kit's clock gate has no function in its Liberty
CLOCK_GATE_MODEL = os.path.join(ROOT, "tests", "models", "sg13g2_slgcp_1.v")


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=isinstance(command, str), cwd=cwd,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("scan-shift: %s failed, see %s" % (command if isinstance(command, str) else command[0], log))


# netlist reading

TOKEN = re.compile(r"\\\S+|\w+(?:\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[{}(),;.\[\]:=]")


def strip(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def expand(expression, widths):
    """Bit names of a connection: a net, a bit, a part select or a concatenation, MSB first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        depth = 0
        item = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                bits += expand(item, widths)
                item = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            item += char
        if item.strip():
            bits += expand(item, widths)
        return bits
    if re.match(r"\d+'", expression):
        size, value = expression.split("'")
        digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0]]))[2:].zfill(int(size))
        return ["1'b" + bit for bit in digits]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    match = re.match(r"([\w$.]+)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (expression, i) for i in range(high, low + step, step)]
    return [expression]


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        module.ports = [strip(port.strip()) for port in match.group(2).split(",") if port.strip()]
        statements = re.split(r";", match.group(3))
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire|reg)\s+(?:wire\s+|reg\s+)?(\[(\d+):(\d+)\])?\s*(.+)$",
                                   statement, re.S)
            if declaration:
                for name in declaration.group(5).split(","):
                    name = strip(name.strip())
                    if declaration.group(2):
                        module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) in ("input", "output", "inout"):
                        module.directions[name] = declaration.group(1)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((left.strip(), right.strip()))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance and not instance.group(1).startswith(("always", "if", "else", "initial")):
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                    pins[pin.group(1)] = pin.group(2).strip()
                module.instances.append((instance.group(1), strip(instance.group(2)), pins))
        modules[module.name] = module
    return modules


def port_bits(module, name):
    if name in module.widths:
        return expand(name, module.widths)
    return [name]


class Netlist:
    """Flat connectivity of one level: each net's driver and loads."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.loads = {}
        self.driver = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, {})
            for pin, expression in pins.items():
                bits = expand(expression, module.widths)
                pin_bits = port_bits(library[cell], pin) if cell in library else [pin]
                if len(pin_bits) != len(bits):
                    pin_bits = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, len(bits) - 1 - i) for i in range(len(bits))]
                for pin_bit, net in zip(pin_bits, bits):
                    self.cells[name][1][pin_bit] = net
                    if self.is_output(cell, pin):
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for left, right in module.assigns:
            for target, source in zip(expand(left, module.widths), expand(right, module.widths)):
                self.loads.setdefault(source, []).append(("=", target))
                self.driver[target] = ("=", source)

    def is_output(self, cell, pin):
        if cell in self.library:
            return self.library[cell].directions.get(pin) == "output"
        return pin in OUTPUTS

    def pass_through(self, name):
        """(output net, inverting) of a buffer, inverter or delay cell, else None."""
        cell, pins = self.cells[name]
        if not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            return None
        output = pins.get("X", pins.get("Y"))
        return output, cell.startswith("sg13g2_inv")

    def sinks(self, net):
        """Scan inputs reachable from a net through buffers and inverters."""
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.module.directions.get(net.split("[")[0]) == "output" and net.startswith("scan_out"):
                found.append(("port", net, net, inverted))
            for name, pin in self.loads.get(net, []):
                if name == "=":
                    stack.append((pin, inverted))
                    continue
                cell, pins = self.cells[name]
                if pin == "SCD":
                    found.append(("flop", name, pins["Q"], inverted))
                elif pin.startswith("scan_in[") and cell in CHAINS:
                    found.append(("block", name, pin, inverted))
                else:
                    through = self.pass_through(name)
                    if through and through[0]:
                        stack.append((through[0], inverted ^ through[1]))
        return found

    def clock_root(self, net):
        for _ in range(200):
            if net not in self.driver:
                return net
            name, pin = self.driver[net]
            if name == "=":
                net = pin
                continue
            cell, pins = self.cells[name]
            if cell == "sg13g2_slgcp_1":
                net = pins["CLK"]
            elif self.pass_through(name):
                net = pins["A"]
            else:
                return "%s/%s" % (name, pin)
        return net


def trace(netlist, chains, blocks=None):
    """Follows every chain from its scan_in port; returns lengths, inversions and faults."""
    faults = []
    lengths = [0] * chains
    inversions = [False] * chains
    visited = {}
    for chain in range(chains):
        net = "scan_in[%d]" % chain
        inverted = False
        length = 0
        roots = set()
        while True:
            found = netlist.sinks(net)
            if len(found) != 1:
                faults.append("chain %d: %d scan inputs after %d flops (%s)"
                              % (chain, len(found), length, ", ".join(item[1] for item in found) or "cut"))
                break
            kind, name, onward, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    faults.append("chain %d ends at %s" % (chain, name))
                break
            if kind == "block":
                sub = int(onward[len("scan_in["):-1])
                length += blocks["lengths"][sub]
                inverted ^= blocks["inversions"][sub]
                roots.add(netlist.clock_root(netlist.cells[name][1]["clk"]))
                net = netlist.cells[name][1]["scan_out[%d]" % sub]
                if (name, sub) in visited:
                    faults.append("chain %d reaches %s chain %d twice" % (chain, name, sub))
                    break
                visited[(name, sub)] = chain
                continue
            if name in visited:
                faults.append("chain %d loops at %s" % (chain, name))
                break
            visited[name] = chain
            roots.add(netlist.clock_root(netlist.cells[name][1]["CLK"]))
            length += 1
            net = onward
        if len(roots) > 1:
            faults.append("chain %d mixes clocks: %s" % (chain, ", ".join(sorted(roots))))
        lengths[chain] = length
        inversions[chain] = inverted
    scan_flops = [name for name, (cell, pins) in netlist.cells.items() if "SCD" in pins]
    missing = [name for name in scan_flops if name not in visited]
    if missing:
        faults.append("%d scan flops on no chain, such as %s" % (len(missing), missing[0]))
    return {"lengths": lengths, "inversions": inversions, "faults": faults,
            "roots": None, "flops": len(scan_flops)}


# steps

def write_netlist(args, level, out):
    lef = os.path.join(PLATFORM, "lef")
    lefs = [os.path.join(lef, "sg13g2_tech.lef"), os.path.join(lef, "sg13g2_stdcell.lef")]
    if level == "mpa_part":
        lefs += [os.path.join(lef, memory + ".lef") for memory in MEMORIES]
        layout = args.part_def
    else:
        lefs.append(os.path.join(ROOT, args.part_lef))
        layout = args.top_def
    script = os.path.join(out, "netlist.tcl")
    netlist = os.path.join(out, level + ".v")
    with open(script, "w") as handle:
        for path in lefs:
            handle.write("read_lef %s\n" % path)
        handle.write("read_def %s\n" % os.path.join(ROOT, layout))
        handle.write("write_verilog %s\n" % netlist)
    run("%s %s" % (args.openroad, script), os.path.join(out, "netlist.log"))
    return netlist


def write_models(args, out):
    models = os.path.join(out, "cells.v")
    liberty = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    run(shlex.split(args.yosys) + ["-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s"
                                   % (liberty, models)], os.path.join(out, "models.log"))

    # the memories are idle while shifting and drive zeros
    own = os.path.join(out, "own_cells.v")
    memories = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    with open(own, "w") as handle:
        handle.write(open(CLOCK_GATE_MODEL).read())
        for memory in MEMORIES:
            text = open(os.path.join(memories, memory + ".v")).read()
            declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)
            handle.write("module %s (%s);\n" % (memory, ", ".join(name for _, _, name in declarations)))
            for direction, width, name in declarations:
                handle.write("  %s %s%s;\n" % (direction, width + " " if width else "", name))
                if direction == "output":
                    handle.write("  assign %s = '0;\n" % name)
            handle.write("endmodule\n")
    return [models, own]


def library_of(models):
    library = {}
    for path in models:
        library.update(read_verilog(path))
    return library


def simulate(args, level, out, sources, result):
    chains = os.path.join(out, "chains.hex")
    with open(chains, "w") as handle:
        for length, inverted in zip(result["lengths"], result["inversions"]):
            handle.write("%x\n" % ((inverted << 16) | max(0, min(length, 0xFFFF))))
    build = os.path.join(out, "obj")
    command = shlex.split(args.verilator) + [
        "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift",
        "-CFLAGS", "-O1", "--output-split", "20000"]
    if level == "mpa_top":
        command.append("-DSCAN_TOP")
    command += sources + [os.path.join(ROOT, BENCH)]
    run(command, os.path.join(out, "build.log"))
    log = os.path.join(out, "shift.log")
    run([os.path.join(build, "scan_shift"), "+chains=" + chains, "+verilator+rand+reset+2",
         "+verilator+seed+%d" % args.seed], log)
    text = open(log).read()
    return "SCAN SHIFT PASS" in text and "SCAN SHIFT FAIL" not in text, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", default="openroad -no_init -exit", help="the open database tool, for DEF to Verilog")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--level", choices=["mpa_part", "mpa_top", "both"], default="both")
    parser.add_argument("--part-netlist", help="partition netlist to use instead of the one from its placed DEF")
    parser.add_argument("--top-netlist", help="top netlist to use instead of the one from its placed DEF")
    parser.add_argument("--part-def", default="build/mpa_part/place.def")
    parser.add_argument("--top-def", default="build/mpa_top/place.def")
    parser.add_argument("--part-lef", default="build/mpa_part/views/mpa_part.lef", help="partition abstract, for the top")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    models = write_models(args, out)
    library = library_of(models)

    # the partition is traced at both levels, since the top's chains 0 to 31 run through it
    part_out = os.path.join(out, "mpa_part")
    os.makedirs(part_out, exist_ok=True)
    part_netlist = os.path.abspath(args.part_netlist) if args.part_netlist else write_netlist(args, "mpa_part", part_out)
    part = Netlist(read_verilog(part_netlist)["mpa_part"], library)
    part_result = trace(part, CHAINS["mpa_part"])
    library["mpa_part"] = part.module

    levels = ["mpa_part", "mpa_top"] if args.level == "both" else [args.level]
    failed = False
    for level in levels:
        level_out = os.path.join(out, level)
        os.makedirs(level_out, exist_ok=True)
        if level == "mpa_part":
            result = part_result
            sources = models + [part_netlist]
        else:
            top_netlist = os.path.abspath(args.top_netlist) if args.top_netlist else write_netlist(args, "mpa_top", level_out)
            top = Netlist(read_verilog(top_netlist)["mpa_top"], library)
            result = trace(top, CHAINS["mpa_top"], part_result)
            sources = models + [part_netlist, top_netlist]

        print("%s: %d scan flops of its own, chains of %s flops"
              % (level, result["flops"], ", ".join(str(length) for length in result["lengths"])))
        for fault in result["faults"]:
            print("%s: %s" % (level, fault))
        passed, text = simulate(args, level, level_out, sources, result)
        for line in text.splitlines():
            if "SCAN SHIFT" in line or "wrong" in line:
                print("%s: %s" % (level, line))
        if result["faults"] or not passed:
            failed = True
    print("scan-shift: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
