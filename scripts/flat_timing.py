#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SLACKS = ("setup_slack", "hold_slack", "crossing_setup_slack", "crossing_hold_slack")


class Unreadable(Exception):
    pass


def read_table(path):
    """The lines of a session's table, which ends in a line 'end'."""
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} is cut short")
    return lines[:-1]


def read_session(folder):
    folder = Path(folder)
    summary = folder / "summary.txt"
    lines = read_table(summary)

    session = {"folder": folder, "paths": {key: [] for key in SLACKS}, "clocks": {}, "memories": {}}
    for line in lines:
        words = line.split()
        key = words[0] if words else ""
        if key in ("mode", "corner", "partitions") and len(words) == 2:
            session[key] = words[1]
        elif key in SLACKS and len(words) == 4:
            session["paths"][key].append((float(words[1]), words[2], words[3]))
        elif key == "clock" and len(words) == 4 and words[2:] == ["registers", "0"]:
            session["clocks"][words[1]] = {"registers": 0}
        elif key == "clock" and len(words) == 18:
            fields = dict(zip(words[2::2], words[3::2]))
            session["clocks"][words[1]] = {
                name: (int(value) if name in ("registers", "in_partitions")
                       else value if name.endswith("_pin") else float(value))
                for name, value in fields.items()}
        elif key == "clock_memories" and len(words) == 8:
            session["memories"][words[1]] = (int(words[3]), float(words[5]), float(words[7]))
        else:
            raise Unreadable(f"{summary}: cannot read '{line}'")
    for key in ("mode", "corner", "partitions"):
        if key not in session:
            raise Unreadable(f"{summary} has no {key}")
    for key in ("setup_slack", "hold_slack", "crossing_setup_slack", "crossing_hold_slack"):
        if not session["paths"][key]:
            raise Unreadable(f"{summary} has no {key}")

    # parasitics must reach every driver, or the slack means little
    annotation = folder / "annotation.rpt"
    if not annotation.is_file():
        raise Unreadable(f"{annotation} does not exist")
    text = annotation.read_text()
    found = re.search(r"^unannotated drivers with loads: (\d+)$", text, re.M)
    if not found:
        raise Unreadable(f"{annotation}: no count of unannotated drivers")
    session["unannotated"] = int(found.group(1))
    session["unannotated_list"] = [line.strip() for line in text[found.end():].splitlines() if line.strip()][:5]
    return session


def main(folders):
    if not folders:
        print("flat_timing: no sessions given")
        return 1
    misses, sessions = [], []
    for folder in folders:
        try:
            sessions.append(read_session(folder))
        except (Unreadable, ValueError) as error:
            misses.append(str(error))

    modes = {session["mode"] for session in sessions}
    corners = {session["corner"] for session in sessions}
    if len(modes) < 2 or len(corners) < 2 or len(sessions) != len(modes) * len(corners):
        misses.append(f"the sessions cover modes {sorted(modes)} and corners {sorted(corners)}, "
                      "not every mode at a slow and a fast corner")

    print(f"{'mode':6} {'corner':18} {'setup':>9} {'hold':>9} {'cross setup':>12} {'cross hold':>11}  (ns)")
    for session in sessions:
        worst = {key: min(session["paths"][key]) for key in SLACKS}
        print(f"{session['mode']:6} {session['corner']:18} {worst['setup_slack'][0]:9.3f} "
              f"{worst['hold_slack'][0]:9.3f} {worst['crossing_setup_slack'][0]:12.3f} "
              f"{worst['crossing_hold_slack'][0]:11.3f}")
        for key in SLACKS:
            slack, start, end = worst[key]
            if slack < 0:
                misses.append(f"{key} {slack:.3f} ns at {session['corner']}, {session['mode']} mode: "
                              f"{start} to {end}")
        if session["unannotated"]:
            misses.append(f"{session['unannotated']} drivers without parasitics at {session['corner']}, "
                          f"{session['mode']} mode, such as {', '.join(session['unannotated_list'])}")

    for session in sessions:
        for key in ("crossing_setup_slack", "crossing_hold_slack"):
            print(f"worst {key.replace('_', ' ')} paths, {session['mode']} mode at {session['corner']}:")
            for slack, start, end in sorted(session["paths"][key])[:5]:
                print(f"  {slack:8.3f}  {start} -> {end}")

    for miss in misses:
        print(f"MISS: {miss}")
    print(f"flat timing: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
