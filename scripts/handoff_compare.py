#!/usr/bin/env python3
"""Compare a level's Liberty views with the sign-off run of the same layout.

usage: handoff_compare.py LEVEL SIGNOFF_DIR WORK_DIR VIEW_DIR CLOCKS INPUTS OUTPUTS OUT

Port slack comes from each view timed alone under the hand-off SDC (WORK_DIR/model_CORNER.tsv),
from the layout timed under the same SDC (WORK_DIR/layout_CORNER.tsv) and from sign-off's own
timing of the layout (SIGNOFF_DIR/timing/func/CORNER/sta.tsv).
Clock insertion is the view's clock tree paths, read at the slew of the clock driver, plus the
driver's delay, against the latency of sign-off's register sinks. A figure that either side
lacks stops the comparison.

The view must match the layout under the same SDC within VIEW_NS. Both may be more pessimistic
than sign-off, since the numeric budgets get no credit for the clock path that the launching or
capturing register shares with the reference register, but the view fails when it is optimistic
against sign-off by more than OPTIMISM_NS, or off by more than SPREAD_NS.
"""
import bisect
import csv
import json
import re
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
VIEW_NS = 0.03
OPTIMISM_NS = 0.03
SPREAD_NS = 0.25
INSERTION_NS = 0.1


class Missing(Exception):
    pass


def signoff_facts(path):
    slacks = {}
    sinks = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Missing(f"sign-off timing {path}: {error.strerror}")
    for row in csv.reader(handle, delimiter="\t"):
        if row[0] == "slack":
            side, role, _, value, end, start = row[1:7]
            key = (side, role, end, start)
            slacks[key] = min(float(value), slacks.get(key, float("inf")))
        elif row[0] == "sink":
            sinks.setdefault(row[1], []).append(float(row[3]))
    if not slacks or not sinks:
        raise Missing(f"{path} holds no slack or no sink lines")
    return slacks, sinks


def signoff_port(slacks, kind, port, side, path):
    if kind == "input":
        role = "setup" if side == "max" else "hold"
        values = [v for (s, r, _, start), v in slacks.items() if s == side and r == role and start == port]
    else:
        role = "output setup" if side == "max" else "output hold"
        values = [v for (s, r, end, _), v in slacks.items() if s == side and r == role and end == port]
    if not values:
        raise Missing(f"{path}: no {role} slack for port {port}")
    return min(values)


def tree_paths(lib_path, clock):
    """{max|min: (index, values)} of the rising clock tree paths on the clock pin."""
    try:
        text = open(lib_path).read()
    except OSError as error:
        raise Missing(f"view {lib_path}: {error.strerror}")
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if index:
            templates[name] = [float(x) for x in index.group(1).split(",")]
    start = re.search(r'pin\s*\(\s*"?' + re.escape(clock) + r'"?\s*\)\s*\{', text)
    if not start:
        raise Missing(f"{lib_path}: no pin {clock}")
    following = re.search(r'\n    pin\s*\(', text[start.end():])
    block = text[start.end():start.end() + following.start()] if following else text[start.end():]
    found = {}
    for side in ("max", "min"):
        arc = re.search(r"timing_type\s*:\s*" + side + r"_clock_tree_path\s*;.*?cell_rise\s*\((\w+)\)\s*\{\s*"
                        r'values\s*\(\s*"([^"]*)"', block, re.S)
        if not arc:
            raise Missing(f"{lib_path}: pin {clock} has no {side}_clock_tree_path")
        template, values = arc.groups()
        if template not in templates:
            raise Missing(f"{lib_path}: no index for template {template}")
        found[side] = (templates[template], [float(x) for x in values.split(",")])
    return found


def interpolate(index, values, x):
    at = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (x - x0) / (x1 - x0)


def model_table(path):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Missing(f"view timing {path}: {error.strerror}")
    for row in csv.DictReader(handle, delimiter="\t"):
        table[(row["kind"], row["port"], row["side"])] = row["value_ns"]
    return table


def number(table, key, path):
    value = table.get(key)
    try:
        return float(value)
    except (TypeError, ValueError):
        raise Missing(f"{path}: no figure for {' '.join(key)} (read {value!r})")


def main():
    level, signoff_dir, work_dir, view_dir, clocks, inputs, outputs, out_path = sys.argv[1:9]
    clocks = clocks.split(",")
    ports = [("input", port) for port in inputs.split()] + [("output", port) for port in outputs.split()]
    if not ports:
        raise Missing("no ports to compare")
    rows = []
    report = json.load(open(f"{signoff_dir}/report.json"))
    figures = report.get("figures", {})

    for corner, full in CORNERS:
        # The same arrivals serve both modes' SDC, which holds only while sign-off found them equal.
        for clock in clocks:
            keys = [f"clock_arrival_{clock}_{mode}_{full}_ns" for mode in ("func", "shift")]
            if any(key not in figures for key in keys):
                raise Missing(f"{signoff_dir}/report.json lacks {' or '.join(keys)}")
            if abs(figures[keys[0]] - figures[keys[1]]) > 1e-6:
                raise Missing(f"sign-off's {clock} arrival differs between func and shift at {full}")

        sta_path = f"{signoff_dir}/timing/func/{full}/sta.tsv"
        slacks, sinks = signoff_facts(sta_path)
        model_path = f"{work_dir}/model_{corner}.tsv"
        model = model_table(model_path)
        layout_path = f"{work_dir}/layout_{corner}.tsv"
        layout = model_table(layout_path)
        lib_path = f"{view_dir}/{level}_{corner}.lib"

        for (kind, port), side in ((port, side) for port in ports for side in ("max", "min")):
            view = number(model, (kind, port, side), model_path)
            flat = number(layout, (kind, port, side), layout_path)
            signed = signoff_port(slacks, kind, port, side, sta_path)
            check = {("input", "max"): "setup", ("input", "min"): "hold",
                     ("output", "max"): "output setup", ("output", "min"): "output hold"}[(kind, side)]
            rows.append((corner, f"{port} {check} slack", view, flat, signed, "slack"))

        for clock in clocks:
            if clock not in sinks:
                raise Missing(f"{sta_path}: no register sinks of {clock}")
            paths = tree_paths(lib_path, clock)
            # The view's shortest tree path ends at an SRAM clock pin, which sign-off's sinks leave
            # out, so the minimum is shown beside the registers' and not judged.
            for side, pick, kind in (("max", max, "insertion"), ("min", min, "shown")):
                driver = number(model, ("clock", clock, f"arrival_{side}_rise"), model_path)
                slew = number(model, ("clock", clock, f"slew_{side}_rise"), model_path)
                view = driver + interpolate(*paths[side], slew)
                rows.append((corner, f"{clock} insertion, {side}", view, None, pick(sinks[clock]), kind))

    def verdict(view, flat, signed, kind):
        if kind == "shown":
            return "  not judged"
        if kind == "insertion":
            return "  over" if abs(view - signed) > INSERTION_NS else ""
        if abs(view - flat) > VIEW_NS:
            return "  view off"
        if view - signed > OPTIMISM_NS:
            return "  optimistic"
        return "  over" if abs(view - signed) > SPREAD_NS else ""

    judged = [row for row in rows if row[5] != "shown"]
    failed = [row for row in judged if verdict(*row[2:6])]
    lines = [f"{level}: Liberty views timed alone under the hand-off SDC against the layout under the same SDC "
             f"and against sign-off ({signoff_dir}, func)",
             f"slack: the view fails {VIEW_NS} ns off the layout, {OPTIMISM_NS} ns optimistic or {SPREAD_NS} ns off "
             f"sign-off; insertion: {INSERTION_NS} ns off sign-off",
             f"{'corner':6} {'figure':42} {'view':>8} {'layout':>8} {'sign-off':>9} {'view-so':>8}"]
    for corner, figure, view, flat, signed, kind in rows:
        shown = f"{flat:8.3f}" if flat is not None else f"{'-':>8}"
        lines.append(f"{corner:6} {figure:42} {view:8.3f} {shown} {signed:9.3f} {view - signed:+8.3f}"
                     f"{verdict(view, flat, signed, kind)}")
    worst = max((row[4] - row[2] for row in judged if row[5] == "slack"), default=0.0)
    apart = max((abs(row[2] - row[3]) for row in judged if row[5] == "slack"), default=0.0)
    lines.append(f"HANDOFF COMPARISON {'FAIL' if failed else 'PASS'} {level}: {len(judged) - len(failed)} of "
                 f"{len(judged)} figures within bounds, view within {apart:.3f} ns of the layout and up to "
                 f"{worst:.3f} ns pessimistic against sign-off")
    over = failed
    text = "\n".join(lines) + "\n"
    open(out_path, "w").write(text)
    print(text, end="")
    return 1 if over else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Missing as error:
        print(f"HANDOFF COMPARISON NOT RUN: {error}")
        sys.exit(2)
