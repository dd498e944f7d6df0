#!/usr/bin/env python3
"""Input files of a flow stage"""

import re
import sys
from pathlib import Path

# A script names another by a word like scan_stitch.tcl or floorplan.py
SCRIPT_WORD = re.compile(r"[A-Za-z0-9_.-]+\.(?:tcl|py|mk)\b")


def main():
    """Print the given hook files and, in turn, the scripts beside each that it names."""
    found = []
    queue = [Path(name) for name in sys.argv[1:]]
    while queue:
        path = queue.pop(0)
        if path in found or not path.is_file():
            continue
        found.append(path)
        text = path.read_text(errors="replace")
        for word in sorted(set(SCRIPT_WORD.findall(text))):
            neighbour = path.parent / word
            if neighbour.is_file() and neighbour not in found:
                queue.append(neighbour)
    print(" ".join(str(path) for path in sorted(found)))


if __name__ == "__main__":
    main()
