#!/usr/bin/env python3
"""Give the registers of a synthesized netlist the names of the spare flops that take them.

eco_rename.py --netlist IN.v --registers REGISTERS.txt --out OUT.v

Each line of REGISTERS.txt names a register of the RTL and the spare flop of
a metal-only ECO that stands for it. The equivalence check pairs registers
by name, and a spare keeps its own name in the layout, so the netlist that
the layout is proved against takes the spares' names.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    for line in Path(args.registers).read_text().splitlines():
        register, spare = line.split()
        pattern = re.compile(r"^(\s+sg13g2_\S+\s+)\\" + re.escape(register) + r"\$\S* ", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + spare + " ", text)
        if count != 1:
            sys.exit(f"eco_rename.py: {count} instances of register {register} in {args.netlist}")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
