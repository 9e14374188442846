#!/usr/bin/env python3
"""Worst setup and hold path of a sign-off run, over every mode and corner.

worst_paths.py build/signoff/LEVEL [..]

Reads timing/MODE/CORNER/setup.rpt and hold.rpt of each run folder. Exits
with 1 if a folder has no report or a path in it has no slack.
"""

import re
import sys
from pathlib import Path


def paths(report):
    text = report.read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    for block in blocks:
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            raise ValueError(f"{report}: a path from {start} has no endpoint or slack")
        yield float(slack.group(1)), start, end.group(1)


def main():
    status = 0
    for folder in map(Path, sys.argv[1:]):
        level = folder.name
        for check in ("setup", "hold"):
            reports = sorted(folder.glob(f"timing/*/*/{check}.rpt"))
            if not reports:
                print(f"{level}: no {check} reports under {folder}/timing")
                status = 1
                continue
            worst = None
            try:
                for report in reports:
                    for slack, start, end in paths(report):
                        if worst is None or slack < worst[0]:
                            worst = (slack, start, end, report.parent.name, report.parent.parent.name)
            except ValueError as error:
                print(f"{level}: {error}")
                status = 1
                continue
            if worst is None:
                print(f"{level}: no {check} path in {len(reports)} reports")
                status = 1
                continue
            slack, start, end, corner, mode = worst
            print(f"{level} {check}: {slack:+.3f} ns, {start} to {end}, {corner}, {mode}")
    return status


if __name__ == "__main__":
    sys.exit(main())
