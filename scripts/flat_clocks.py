#!/usr/bin/env python3
import sys
from collections import defaultdict

from flat_timing import Unreadable, read_session, read_table

# Insertion is the latest arrival at any register. Skew is the latest minus
# the earliest arrival over every register of the clock, not only over pairs
# that exchange data, so it is the global spread of the tree.
MAX_INSERTION_NS = 5.1
MAX_SKEW_NS = 0.7
FIELDS = ("registers", "in_partitions", "insertion", "earliest", "skew", "early_skew", "latest_pin",
          "earliest_pin")

# A port register is judged against the mean arrival over the registers of
# its own level, as sign-off takes it: at the top over the top's own
# registers, because sign-off reads the partitions as macros, and in a
# partition over that instance alone. Memories are left out of every mean.
# The top's port registers include the partitions' drive and scan registers.
# release 2.0's target; the requirement's limit is 0.3 ns
MAX_PORT_DISTANCE_NS = 0.28
TOP = "mpa_top"


def read_arrivals(folder):
    table = folder / "arrivals.txt"
    registers = []
    for line in read_table(table):
        words = line.split()
        if len(words) != 5:
            raise Unreadable(f"{table}: cannot read '{line}'")
        clock, arrival, level, behind, pin = words
        registers.append((clock, float(arrival), level, behind.split(","), pin))
    return registers


def port_distances(registers):
    """{(clock, level): (count, mean, distance, pin)} of each level's farthest port register."""
    arrivals = defaultdict(list)
    for clock, arrival, level, _, _ in registers:
        arrivals[clock, level].append(arrival)
    means = {key: sum(values) / len(values) for key, values in arrivals.items()}

    found = {key: (0, means[key], 0.0, "") for key in means}
    for clock, arrival, level, behind, pin in registers:
        for judged in set(behind) & {TOP, level}:
            if (clock, judged) not in found:
                continue
            count, mean, distance, worst = found[clock, judged]
            if not worst or abs(arrival - mean) > abs(distance):
                distance, worst = arrival - mean, pin
            found[clock, judged] = (count + 1, mean, distance, worst)
    return found


def die_distance(registers, clock):
    """The top's farthest port register against the mean over the whole die."""
    arrivals = [arrival for name, arrival, _, _, _ in registers if name == clock]
    mean = sum(arrivals) / len(arrivals)
    behind_top = [(arrival - mean, pin) for name, arrival, _, behind, pin in registers
                  if name == clock and TOP in behind]
    return (mean, *max(behind_top, key=lambda entry: abs(entry[0]))) if behind_top else None


def main(folders):
    if not folders:
        print("flat_clocks: no sessions given")
        return 1
    misses, sessions = [], []
    for folder in folders:
        try:
            session = read_session(folder)
            session["arrivals"] = read_arrivals(session["folder"])
            sessions.append(session)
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

    print()
    print(f"port registers against the mean arrival of their level (ns, limit {MAX_PORT_DISTANCE_NS})")
    print(f"{'corner':18} {'clock':6} {'level':9} {'registers':>9} {'mean':>6} {'distance':>8}  register")
    for session in sessions:
        where = f"{session['corner']}, {session['mode']} mode"
        distances = port_distances(session["arrivals"])
        for (clock, level), (count, _, _, _) in sorted(distances.items()):
            if not count:
                misses.append(f"no register of {clock} is behind the ports of {level} at {where}")
        for name in sorted(session["clocks"]):
            rows = [(TOP, distances[name, TOP])] if distances.get((name, TOP), (0,))[0] else []
            partitions = [entry for (clock, level), entry in distances.items()
                          if clock == name and level != TOP and entry[0]]
            if partitions:
                worst = max(partitions, key=lambda entry: abs(entry[2]))
                rows.append(("mpa_part", (sum(entry[0] for entry in partitions), *worst[1:])))
            for level, (count, mean, distance, pin) in rows:
                print(f"{session['corner']:18} {name:6} {level:9} {count:9d} {mean:6.3f} {distance:+8.4f}  {pin}")
                if abs(distance) > MAX_PORT_DISTANCE_NS:
                    misses.append(f"{pin} is {distance:+.4f} ns from the mean {mean:.3f} ns of {name} "
                                  f"at {level}, {where} (limit {MAX_PORT_DISTANCE_NS})")
    for session in sessions:
        found = die_distance(session["arrivals"], "clk")
        if found:
            mean, distance, pin = found
            print(f"note: against the mean over the whole die ({mean:.3f} ns), {pin} is {distance:+.4f} ns "
                  f"at {session['corner']} (not judged)")

    for miss in misses:
        print(f"MISS: {miss}")
    print(f"flat clocks: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
