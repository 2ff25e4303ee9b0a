#!/usr/bin/env python3
"""Check that every hand-off view is there and not empty, and write the folder's manifest.

usage: handoff_manifest.py FOLDER LEVEL=DEF,GDS[,OTHER...] ...
"""
import hashlib
import os
import subprocess
import sys

CORNERS = {"slow": "slow (1.08 V, 125 C)", "typ": "typical (1.20 V, 25 C)", "fast": "fast (1.32 V, -40 C)"}
MODES = ("func", "shift")
# SDC of each grade: the file's infix and the constraints that it comes from
GRADES = {"": "115 MHz", "_133": "133 MHz"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def views(level):
    """(file, view, corner, source) of every view of a level."""
    found = [(f"{level}.gds", "GDS, merged with its macros", "-", "GDS"),
             (f"{level}.lef", "LEF abstract", "-", "DEF"),
             (f"{level}.v", "logical netlist", "-", "DEF"),
             (f"{level}_physical.v", "physical netlist with supplies", "-", "DEF"),
             (f"{level}_spares.txt", "spare-cell list", "-", "DEF")]
    for corner, label in CORNERS.items():
        found.append((f"{level}_{corner}.lib", "Liberty timing view", label, "DEF"))
        found.append((f"{level}_{corner}.spef", "SPEF", label, "DEF"))
        for grade, clock in GRADES.items():
            for mode in MODES:
                found.append((f"{level}{grade}_{mode}_{corner}.sdc", f"SDC, {mode}, {clock}", label,
                              f"constraints/{level}{grade}_{mode}.sdc, arrivals from DEF"))
    return found


def main():
    folder = sys.argv[1]
    levels = [argument.split("=", 1) for argument in sys.argv[2:]]
    problems = []
    lines = []

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines.append(f"commit {commit} ({'dirty: ' + str(len(changed.splitlines())) + ' tracked files changed' if changed else 'clean'})")
    lines.append("")

    for level, sources in levels:
        sources = sources.split(",")
        lines.append(f"{level}")
        lines.append("  sources (DEF, GDS, then what the level is read with)")
        for source in sources:
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                problems.append(f"source {source} is missing or empty")
                continue
            lines.append(f"    {os.path.relpath(source)}  sha256 {sha256(source)}")
        lines.append("  views")
        for name, view, corner, source in views(level):
            path = os.path.join(folder, level, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                problems.append(f"{level}/{name} is missing or empty")
                continue
            lines.append(f"    {level}/{name:30} {view:31} {corner:24} from {source}")
        extra = sorted(set(os.listdir(os.path.join(folder, level))) - {view[0] for view in views(level)}) \
            if os.path.isdir(os.path.join(folder, level)) else []
        if extra:
            problems.append(f"{level} holds files that are no view: {extra}")
        lines.append("")

    for name in sorted(os.listdir(folder)):
        if name.startswith("comparison_"):
            lines.append(f"{name}: the views' port timing and clock insertion against sign-off")

    if problems:
        for problem in problems:
            print(f"HANDOFF FAIL: {problem}")
        sys.exit(1)
    with open(os.path.join(folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    count = sum(len(views(level)) for level, _ in levels)
    print(f"HANDOFF PASS: {count} views in {folder}, manifest.txt written")


if __name__ == "__main__":
    main()
