#!/usr/bin/env python3
"""Usage: check_ir_budget.py LIMIT_PCT LEVEL=REPORT[:LAYOUT] ...

The static drops of the levels add, so on each rail their sum must stay under LIMIT_PCT. Each
REPORT is a sign-off report.json; where LAYOUT is given, the run must have read that layout.
"""

import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from signoff_files import Missing, same_layout  # noqa: E402


class NotRun(Exception):
    pass


def fail(text):
    raise NotRun(text)


def drops(level, report_path, layout):
    if not Path(report_path).is_file():
        fail(f"{level} has no sign-off report {report_path}")
    try:
        report = json.loads(Path(report_path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON ({error})")
    if layout:
        try:
            same_layout(layout, Path(report_path).parent)
        except Missing as problem:
            fail(str(problem))
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{report_path} has no ir check")
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = re.match(r"([-0-9.eE+]+) %", item.get("text", ""))
        if item.get("status") == "error" or not found:
            fail(f"{level} {item['name']}: {item.get('text', '')}")
        rails[item["name"][len("drop/"):]] = float(found.group(1))
    if not rails:
        reason = "; ".join(item.get("text", "") for item in check.get("items", [])) or "no items"
        fail(f"the {level} ir check ({check.get('status')}) gives no drop: {reason}")
    figure = report.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    # The items give five significant digits, the figure all of them.
    if figure is None or abs(figure - max(rails.values())) > 1e-4 * max(abs(figure), 1e-3):
        fail(f"the {level} ir_drop_pct figure ({figure}) is not the largest of its rails' drops {rails}")
    return rails


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    limit = float(sys.argv[1])
    levels = {}
    problems = []
    for argument in sys.argv[2:]:
        level, _, paths = argument.partition("=")
        report_path, _, layout = paths.partition(":")
        try:
            levels[level] = drops(level, report_path, layout)
        except NotRun as problem:
            print(f"{level}: {problem}")
            problems.append(str(problem))
    if problems:
        print(f"IR BUDGET NOT RUN: {'; '.join(problems)}")
        sys.exit(1)

    names = sorted(set().union(*(rails.keys() for rails in levels.values())))
    worst = None
    parts = []
    for rail in names:
        missing = [level for level, rails in levels.items() if rail not in rails]
        if missing:
            print(f"IR BUDGET NOT RUN: {rail} has no drop at {', '.join(missing)}")
            sys.exit(1)
        total = sum(rails[rail] for rails in levels.values())
        terms = " + ".join(f"{rails[rail]:.2f}% ({level})" for level, rails in levels.items())
        print(f"{rail}: {terms} = {total:.2f}%")
        parts.append(f"{rail} {total:.2f}%")
        if worst is None or total > worst:
            worst = total
    figure = f"{', '.join(parts)} against {limit:g}%"
    if worst >= limit:
        print(f"IR BUDGET FAIL: {figure}")
        sys.exit(1)
    print(f"IR BUDGET PASS: {figure}")


if __name__ == "__main__":
    main()
