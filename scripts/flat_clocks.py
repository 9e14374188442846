#!/usr/bin/env python3
import sys

from flat_timing import Unreadable, read_session

# Insertion is the latest arrival at any register. Skew is the latest minus
# the earliest arrival over every register of the clock, not only over pairs
# that exchange data, so it is the global spread of the tree.
MAX_INSERTION_NS = 5.1
MAX_SKEW_NS = 0.7
FIELDS = ("registers", "in_partitions", "insertion", "earliest", "skew", "early_skew", "latest_pin",
          "earliest_pin")


def main(folders):
    if not folders:
        print("flat_clocks: no sessions given")
        return 1
    misses, sessions = [], []
    for folder in folders:
        try:
            sessions.append(read_session(folder))
        except (Unreadable, ValueError) as error:
            misses.append(str(error))
    corners = {session["corner"] for session in sessions}
    if len(corners) < 2 or len(sessions) != len(corners):
        misses.append(f"the sessions cover corners {sorted(corners)}, not one slow and one fast session")

    print(f"{'mode':6} {'corner':18} {'clock':6} {'registers':>9} {'in parts':>8} {'insertion':>9} "
          f"{'earliest':>8} {'skew':>6} {'early skew':>10}  (ns)")
    for session in sessions:
        where = f"{session['corner']}, {session['mode']} mode"
        if "clk" not in session["clocks"]:
            misses.append(f"no clock clk at {where}")
        for name, clock in sorted(session["clocks"].items()):
            if clock["registers"] == 0 or any(field not in clock for field in FIELDS):
                misses.append(f"clock {name} reaches no register at {where}")
                continue
            print(f"{session['mode']:6} {session['corner']:18} {name:6} {clock['registers']:9d} "
                  f"{clock['in_partitions']:8d} {clock['insertion']:9.3f} {clock['earliest']:8.3f} "
                  f"{clock['skew']:6.3f} {clock['early_skew']:10.3f}")
            if name == "clk" and clock["in_partitions"] == 0:
                misses.append(f"clk reaches no register inside a partition at {where}")
            if clock["insertion"] > MAX_INSERTION_NS:
                misses.append(f"{name} insertion {clock['insertion']:.3f} ns at {where} "
                              f"(limit {MAX_INSERTION_NS}), at {clock['latest_pin']}")
            if clock["skew"] > MAX_SKEW_NS:
                misses.append(f"{name} skew {clock['skew']:.3f} ns at {where} (limit {MAX_SKEW_NS}), "
                              f"from {clock['earliest_pin']} to {clock['latest_pin']}")
        for name, (count, earliest, latest) in sorted(session["memories"].items()):
            print(f"{'':6} {'':18} {name:6} memories {count}, arrivals {earliest:.3f} to {latest:.3f}")

    for miss in misses:
        print(f"MISS: {miss}")
    print(f"flat clocks: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
