#!/usr/bin/env python3
"""Usage: signoff_files.py LAYOUT SIGNOFF_FOLDER

Prints the netlist and the slow and fast SPEF that the sign-off run in SIGNOFF_FOLDER wrote for the
routed LAYOUT (DEF), one to a line as 'netlist PATH', 'slow PATH' and 'fast PATH'. Fails when the
layout is missing, or the run is of another layout or did not reach its extraction.
"""

import itertools
import sys
from pathlib import Path


class Missing(Exception):
    pass


def body(path):
    """Lines of a DEF without the writer's stamp, which differs between tools."""
    with open(path) as handle:
        for line in handle:
            if not line.startswith("# generated-by"):
                yield line.rstrip("\n")


def last_line(path):
    with open(path, "rb") as handle:
        handle.seek(max(0, path.stat().st_size - 4096))
        lines = [line.strip() for line in handle.read().splitlines() if line.strip()]
    return lines[-1].decode() if lines else ""


def same_layout(layout, folder):
    """The run's own copy of the layout, which it writes as it starts, must equal LAYOUT. The input
    hashes of its report.json are taken as the run ends, so they follow a layout that changed
    under a run."""
    layout = Path(layout)
    folder = Path(folder)
    if not layout.is_file():
        raise Missing(f"no routed layout {layout}")
    copy = folder / "layout" / "final.def"
    if not copy.is_file():
        raise Missing(f"no sign-off run has read {layout} into {folder}")
    for ours, theirs in itertools.zip_longest(body(layout), body(copy)):
        if ours != theirs:
            raise Missing(f"the sign-off run in {folder} is of another layout than {layout}")


def files(layout, folder):
    same_layout(layout, folder)
    folder = Path(folder)
    found = {"netlist": folder / "layout" / "final.v"}
    for corner in ("slow", "fast"):
        spefs = sorted((folder / "parasitics").glob(f"{corner}_*.spef"))
        if len(spefs) != 1:
            raise Missing(f"{len(spefs)} {corner} SPEF files in {folder / 'parasitics'}, not one")
        if last_line(spefs[0]) != "*END":
            raise Missing(f"{spefs[0]} does not end with a whole net")
        found[corner] = spefs[0]
    if not found["netlist"].is_file():
        raise Missing(f"no netlist {found['netlist']}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        found = files(sys.argv[1], sys.argv[2])
    except Missing as problem:
        print(f"not run: {problem}")
        sys.exit(1)
    for name, path in found.items():
        print(name, path)


if __name__ == "__main__":
    main()
