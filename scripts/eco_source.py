#!/usr/bin/env python3
"""Patched copy of the design for an ECO"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"eco_source: FAIL: {message}")


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL, bench, Murphi models and design description, apply the ECO patches, and point the copy's design description at the copy")
    parser.add_argument("--out", type=Path, required=True, help="folder of the patched copy, emptied first")
    parser.add_argument("--copy", nargs="+", default=["design.json", "rtl", "tb", "model"], help="files and folders to copy")
    parser.add_argument("patches", type=Path, nargs="+", help="patches for patch -p1, applied in the order given")
    args = parser.parse_args()

    # Copy the frozen design
    root = Path.cwd()
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for name in args.copy:
        source = root / name
        if source.is_dir():
            shutil.copytree(source, args.out / name)
        elif source.is_file():
            shutil.copy2(source, args.out / name)
        else:
            fail(f"missing {name}")

    # Apply the patches, refusing fuzz and offsets that would hide a stale patch
    for patch in args.patches:
        if not patch.is_file():
            fail(f"missing {patch}")
        print(f"eco_source: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "-i", str(patch.resolve())],
                                cwd=args.out, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.stderr.write(result.stderr)
            fail(f"{patch} does not apply exactly")

    # Point the copy's file lists at the copy
    prefix = args.out.relative_to(root) if args.out.is_absolute() else args.out
    description = json.loads((args.out / "design.json").read_text())

    def moved(path):
        return str(prefix / path)

    description["files"] = [moved(path) for path in description["files"]]
    description["inc"] = [moved(path) for path in description.get("inc", [])]
    bench = description["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    description["model"] = moved(description["model"])
    (args.out / "design.json").write_text(json.dumps(description, indent=2) + "\n")
    for path in description["files"] + bench["files"] + [description["model"]]:
        if not (root / path).is_file():
            fail(f"the copy's design description names {path}, which is missing")
    print(f"eco_source: {len(description['files'])} RTL files and {len(bench['files'])} bench files in {prefix}")


if __name__ == "__main__":
    main()
