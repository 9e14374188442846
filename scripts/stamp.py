#!/usr/bin/env python3
"""Write a content stamp of a stage's inputs, touching it only when they change.

stamp.py STAMP [--text WORDS].. FILE..

Make rules depend on the stamp, so a stage is redone when the names, contents
or the given words (tool versions, settings) differ, not when dates move.
"""

import hashlib
import sys
from pathlib import Path


def main():
    words = sys.argv[1:]
    if not words:
        sys.exit(__doc__)
    stamp, lines = Path(words.pop(0)), []
    while words:
        word = words.pop(0)
        if word == "--text":
            lines.append(f"text {words.pop(0) if words else ''}")
            continue
        path = Path(word)
        if path.is_dir():
            files = sorted(item for item in path.rglob("*") if item.is_file())
        elif path.is_file():
            files = [path]
        else:
            sys.exit(f"stamp.py: {word} does not exist")
        for item in files:
            lines.append(f"{hashlib.sha256(item.read_bytes()).hexdigest()}  {item}")
    text = "\n".join(lines) + "\n"
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {stamp} changed")


if __name__ == "__main__":
    main()
