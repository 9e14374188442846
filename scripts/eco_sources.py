#!/usr/bin/env python3
"""Copy the sources, apply an ECO's patches to the copy, and write its design files.

eco_sources.py --eco eco/NAME --out build/NAME/src

The released sources stay as they are. Every path that a patch touches is
read from the copy in the ECO's design files (design.json and designs/*.json
under the copy), so that the sign-off command, synthesis and the simulator
see the changed files and the released ones beside them.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["rtl", "model", "tests", "tb", "designs", "design.json", "doc"]


def patched_paths(patch):
    paths = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.M)
    if not paths:
        sys.exit(f"eco_sources.py: {patch} changes no file")
    return paths


def rewrite(value, changed, out):
    if isinstance(value, str):
        return f"{out}/{value}" if value in changed else value
    if isinstance(value, list):
        return [rewrite(item, changed, out) for item in value]
    if isinstance(value, dict):
        return {key: rewrite(item, changed, out) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    patches = sorted(args.eco.glob("*.patch"))
    if not patches:
        sys.exit(f"eco_sources.py: no patch in {args.eco}")

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for source in SOURCES:
        if Path(source).is_dir():
            shutil.copytree(source, args.out / source)
        else:
            shutil.copy2(source, args.out / source)

    # a patch must apply exactly, without offsets or fuzz
    changed = set()
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(args.out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode or re.search(r"offset|fuzz|reject", result.stdout, re.I):
            sys.exit(f"eco_sources.py: {patch} does not apply exactly\n{result.stderr}")
        changed.update(patched_paths(patch))

    designs = [args.out / "design.json"] + sorted((args.out / "designs").glob("*.json"))
    for design in designs:
        data = json.loads(design.read_text())
        design.write_text(json.dumps(rewrite(data, changed, args.out.as_posix()), indent=2) + "\n")
    print(f"eco_sources.py: {len(patches)} patches, changed: {' '.join(sorted(changed))}")


if __name__ == "__main__":
    main()
