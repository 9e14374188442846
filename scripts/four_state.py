#!/usr/bin/env python3
"""Short four-state simulation: no control output of the top or of a lone
partition may be unknown once the resets have acted."""

import argparse
import json
import os
import shlex
import subprocess
import sys

from design_sources import design_sources

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/four_state_tb.sv"


def kit_models(design):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    memories = os.path.join(kit, "sg13g2_sram", "verilog")
    files = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
             os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for macro in design["macros"]:
        path = os.path.join(memories, macro + ".v")
        if os.path.isfile(path):
            files.append(path)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit("four-state: missing kit models: " + " ".join(missing))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, from the make include")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for a modified copy")
    parser.add_argument("--out", default="build/four_state")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    rtl = os.path.abspath(os.path.join(ROOT, args.rtl))
    sources = design_sources(design, rtl)

    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)

    # the memories' functional view, without timing checks
    defines = os.path.join(out, "defines.v")
    with open(defines, "w") as handle:
        handle.write("`define FUNCTIONAL\n")

    command = shlex.split(args.sim) + [defines] + kit_models(design) + sources + [os.path.join(ROOT, BENCH)]
    log = os.path.join(out, "sim.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()

    summary = [line for line in text.splitlines() if "FOUR STATE" in line]
    passed = result.returncode == 0 and any("FOUR STATE PASS" in line for line in summary)
    for line in summary:
        print(line)
    if not passed:
        errors = [line for line in text.splitlines() if "rror" in line or "FAIL" in line]
        for line in errors[:20]:
            print(line)
        print("four-state: FAIL (exit %d), log in %s" % (result.returncode, os.path.relpath(log, ROOT)))
        return 1
    print("four-state: PASS (RTL in %s)" % os.path.relpath(rtl, ROOT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
