#!/usr/bin/env python3
"""Compare the [frozen] exceptions of an ECO's sign-off configuration with its table of changes.

Every cell that the table marks as a new register, a new clock buffer or a removed cell must be
matched by some exception, and every exception must match one of them, so the list can neither
miss a change nor excuse a cell that the ECO left alone.
"""
import argparse
import csv
import re
import sys
import tomllib


def pattern(text):
    # Only * is a wildcard in the configuration; brackets in names are literal.
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", help="the ECO's table of changes (tab-separated)")
    parser.add_argument("config", help="the ECO's sign-off configuration")
    args = parser.parse_args()

    try:
        with open(args.changes, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        with open(args.config, "rb") as handle:
            excepted = tomllib.load(handle)["frozen"]["except"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FROZEN LIST NOT RUN: {error}")
        return 1
    if not rows or any(row.get("change") is None or row.get("cell") is None for row in rows):
        print(f"FROZEN LIST NOT RUN: {args.changes} has no rows with change and cell")
        return 1

    changed = set()
    for row in rows:
        name = row["cell"].replace("\\", "")
        detail = row.get("detail") or ""
        if row["change"] == "removed" or (row["change"] == "added" and
                                          (detail == "new register" or detail.startswith("clock buffer"))):
            changed.add(name)
    matchers = [(text, pattern(text)) for text in excepted]
    uncovered = sorted(name for name in changed if not any(regex.match(name) for _, regex in matchers))
    unused = [text for text, regex in matchers if not any(regex.match(name) for name in changed)]

    for name in uncovered:
        print(f"changed but not excepted: {name}")
    for text in unused:
        print(f"excepted but not changed: {text}")
    if uncovered or unused:
        print(f"ECO STOPPED: the [frozen] exceptions of {args.config} differ from {args.changes} "
              f"({len(uncovered)} changes not excepted, {len(unused)} exceptions unused)")
        return 1
    print(f"eco frozen list: {len(excepted)} exceptions cover the {len(changed)} new registers, clock buffers "
          f"and removed cells of {args.changes}, and nothing else")
    return 0


if __name__ == "__main__":
    sys.exit(main())
