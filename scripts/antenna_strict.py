#!/usr/bin/env python3
"""The kit's antenna deck with diodes counted only where they join a net.

The kit's deck credits a gate with a protection diode wherever the diode
joins its net at any layer, so a diode that only a higher metal reaches
clears the lower layers' ratios too. This copy adds the diode to each
layer's own evaluation, so that a layer's ratio is cleared only by a diode
that the net reaches at that layer or below, and runs it on a GDS.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# (pattern, replacement, expected count) on the kit's deck
EDITS = (
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
)


def strict_deck(source, target):
    text = source.read_text()
    for pattern, replacement, count in EDITS:
        text, found = re.subn(pattern, lambda match: replacement, text)
        if found != count:
            sys.exit(f"antenna_strict.py: {source} has {found} places for '{pattern}', not {count}")
    # the deck finds its rule tables beside itself
    text, found = re.subn(r"^( *)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = '{source.parent}'",
                          text, flags=re.M)
    if found != 1:
        sys.exit(f"antenna_strict.py: {source} sets script_dir {found} times, not once")
    target.write_text(text)


def read_report(path):
    """Violations by rule from a report database; a missing or unread report fails."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna_strict.py: report {path} not read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"antenna_strict.py: report {path} has no categories or items")
    rules = {category.findtext("name"): 0 for category in categories.iter("category")}
    if not rules:
        sys.exit(f"antenna_strict.py: report {path} names no rule")
    for item in items.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in rules:
            sys.exit(f"antenna_strict.py: report {path} has an item of an unknown rule {name}")
        rules[name] += 1
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="judge this report database without running the deck")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    report = Path(args.report) if args.report else out / "antenna.lyrdb"
    if not args.report:
        source = Path(os.environ["PDK_ROOT"]) / DECK
        deck = out / "strict_antenna.drc"
        strict_deck(source, deck)
        report.unlink(missing_ok=True)
        log = out / "klayout.log"
        with log.open("w") as stream:
            done = subprocess.run([args.klayout, "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}",
                                   "-rd", f"topcell={args.top}", "-rd", f"report={report.resolve()}",
                                   "-rd", f"threads={args.threads}"],
                                  stdout=stream, stderr=subprocess.STDOUT)
        if done.returncode != 0:
            sys.exit(f"antenna_strict.py: the deck ended with {done.returncode}, see {log}")

    rules = read_report(report)
    failing = {name: count for name, count in rules.items() if count}
    for name, count in sorted(rules.items()):
        print(f"{name:14} {count:6d}")
    print(f"antenna, stricter deck on {args.gds if not args.report else report}: "
          f"{sum(failing.values())} violations in {len(rules)} rules")
    if failing:
        print("antenna-strict: FAIL")
        return 1
    print("antenna-strict: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
