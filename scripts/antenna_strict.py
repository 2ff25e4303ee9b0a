#!/usr/bin/env python3
"""Usage: antenna_strict.py --deck KIT_DECK [--config CONFIG] [--threads N] [--limit SECONDS] GDS TOP_CELL OUT_DIR
       antenna_strict.py --judge REPORT

Runs a strict copy of the kit's antenna deck KIT_DECK on GDS and judges its report. With CONFIG,
a sign-off configuration, each macro that it names is first put into the GDS from its own file.
The last line printed is the verdict.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ALLOWANCE = 1.1
INFO_METAL = 50.0
INFO_VIA = 5.0

METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
          ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"), ("TopVia1", "tv1"), ("TopVia2", "tv2")]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{kind}_{name}" for name, _ in METALS for kind in "be"]
         + [f"Ant.{kind}_{name}" for name, _ in VIAS for kind in "df"] + ["Ant.g", "Ant.h", "Ant.i"])
SRAM_GDS = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/{name}.gds"


class NotRun(Exception):
    pass


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise NotRun(f"the kit's deck holds {text.count(old)} copies of '{old}', not one")
    return text.replace(old, new)


def deck(kit_deck, out_deck):
    kit_deck = Path(kit_deck).resolve()
    if not kit_deck.is_file():
        raise NotRun(f"no antenna deck {kit_deck}")
    text = kit_deck.read_text()

    # Diodes by layer
    # The kit counts a net as protected when any diffusion is on it, even one that only a higher
    # metal joins. The copy gives every net the unprotected limits and drops a layer's ratio to 0
    # only where a diode is joined through that layer or below.
    text = replace_once(text, "area(d) > 0.16 ? 1 : 0", "0")
    text = replace_once(text, "{ var =>", '{ "d" => diode, var =>')
    text = replace_once(text, "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{kit_deck.parent}'", text)
    if count != 1:
        raise NotRun(f"the kit's deck sets script_dir {count} times, not once")

    # Ratios for the record
    # Gates from a quarter of the limits up are written out with their ratios, so that the report
    # gives the worst net of a level that passes.
    text = replace_once(text, "ar_all_layers.forget\n", (
        f"ar_all_layers.selected_if(\"value('sum_m1_tm2') >= {INFO_METAL}\").output('ratio.metal', "
        f"'cumulative metal ratio of {INFO_METAL:g} and over, for the record')\n"
        f"ar_all_layers.selected_if(\"value('sum_v1_tv2') >= {INFO_VIA}\").output('ratio.via', "
        f"'cumulative via ratio of {INFO_VIA:g} and over, for the record')\n"
        "ar_all_layers.forget\n"))

    Path(out_deck).write_text(text)


def merge(config, top_gds, out_gds):
    import klayout.db as db

    settings = tomllib.loads(Path(config).read_text())
    layout = db.Layout()
    layout.read(top_gds)

    # A macro that holds another (the partition its SRAMs) goes first, so that the inner macro's
    # own GDS replaces the copy that the outer one brings.
    macros = settings.get("macro", [])
    names = {macro["name"] for macro in macros}

    def holds_macro(macro):
        cell = layout.cell(macro["name"])
        return cell is not None and any(layout.cell(index).name in names for index in cell.called_cells())

    for macro in sorted(macros, key=lambda macro: not holds_macro(macro)):
        name = macro["name"]
        path = os.path.expandvars(macro.get("gds", SRAM_GDS.format(name=name)))
        if not Path(path).is_file():
            raise NotRun(f"no GDS {path} for macro {name}")
        cell = layout.cell(name)
        if cell is None:
            raise NotRun(f"{top_gds} has no cell {name}")
        source = db.Layout()
        source.read(path)
        if source.cell(name) is None:
            raise NotRun(f"{path} has no cell {name}")

        # The stream's own copy goes, with its subcells, so that cells that two macros share are
        # not drawn twice.
        cell.prune_subcells()
        cell.clear_shapes()
        cell.copy_tree(source.cell(name))
        print(f"merge: {name} from {path}")
    for name in names:
        if layout.cell(name) is None:
            raise NotRun(f"the merged layout has lost cell {name}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise NotRun(f"the merged layout has top cells {', '.join(tops)}")
    layout.write(out_gds)


def cumulative(values, layers, upto):
    total = 0.0
    for name, key in layers:
        total += values.get(f"{key}_ratio", 0.0)
        if name == upto:
            return total
    raise NotRun(f"no layer {upto}")


def read_report(path):
    import klayout.db  # noqa: F401  (binds the geometry types of the report)
    import klayout.rdb as rdb

    if not Path(path).is_file():
        raise NotRun(f"no report {path}")
    report = rdb.ReportDatabase("")
    report.load(str(path))
    rules = {}
    for category in report.each_category():
        found = []
        for item in report.each_item_per_category(category.rdb_id()):
            values = {}
            box = None
            for value in item.each_value():
                if value.is_float():
                    values[report.tag_name(value.tag_id)] = value.float()
                elif value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_box():
                    box = value.box()
                elif value.is_edge_pair():
                    box = value.edge_pair().bbox()
            cell = report.cell_by_id(item.cell_id()).name()
            where = f"({box.center().x:.2f}, {box.center().y:.2f}) in {cell}" if box else f"in {cell}"
            found.append((values, where))
        rules[category.name()] = (category.description, found)
    return rules


def judge(report_path):
    rules = read_report(report_path)
    missing = [rule for rule in RULES + ["ratio.metal", "ratio.via"] if rule not in rules]
    if missing:
        raise NotRun(f"the report lacks {', '.join(missing)}")

    # Limits as the deck states them
    limits = {}
    for kind, first in (("b", "Ant.b_Metal1"), ("d", "Ant.d_Via1")):
        found = re.search(r"= (\d+(?:\.\d+)?)\.?$", rules[first][0])
        if not found:
            raise NotRun(f"no limit in the description of rule {first}")
        limits[kind] = float(found.group(1))
    limits["e"], limits["f"] = limits["b"], limits["d"]

    def worst(rule, layers, upto):
        ratios = [(cumulative(values, layers, upto), where) for values, where in rules[rule][1]]
        return ratios, max(ratios) if ratios else (None, "")

    # A gate over the allowance on several layers counts once
    failed = set()
    print(f"{'rule':<18} {'markers':>7} {'worst':>8}  where")
    for rule in RULES:
        items = rules[rule][1]
        kind, _, layer = rule.partition("_")
        layers = {"Ant.b": METALS, "Ant.e": METALS, "Ant.d": VIAS, "Ant.f": VIAS}.get(kind)
        if layers:
            ratios, (ratio, where) = worst(rule, layers, layer)
            failed.update(where for value, where in ratios if value > limits[kind[-1]] * ALLOWANCE)
        else:
            ratio, where = None, items[0][1] if items else ""
            failed.update(f"{rule} {where}" for _, where in items)
        shown = f"{ratio:8.2f}" if ratio is not None else f"{'-':>8}"
        print(f"{rule:<18} {len(items):>7} {shown}  {where}")

    _, (metal, metal_where) = worst("ratio.metal", METALS, "TopMetal2")
    _, (via, via_where) = worst("ratio.via", VIAS, "TopVia2")
    metal_text = f"worst metal ratio {metal:.2f} {metal_where}" if metal is not None else f"no metal ratio of {INFO_METAL:g}"
    via_text = f"worst via ratio {via:.2f} {via_where}" if via is not None else f"no via ratio of {INFO_VIA:g}"
    verdict = "FAIL" if failed else "PASS"
    print(f"ANTENNA STRICT {verdict}: {len(failed)} gates or shapes over the allowance ({limits['b'] * ALLOWANCE:g} metal, "
          f"{limits['d'] * ALLOWANCE:g} via, none for Ant.a, c, g, h, i), {metal_text}, {via_text}")
    return not failed


def run(arguments):
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.gds).is_file():
        raise NotRun(f"no GDS {arguments.gds}")
    strict = out / "strict.drc"
    deck(arguments.deck, strict)
    gds = Path(arguments.gds).resolve()
    if arguments.config:
        gds = out / "merged.gds"
        merge(arguments.config, arguments.gds, gds)

    # The deck logs nothing after it starts its last rule (Ant.i) and writes its report only as it
    # ends, so that line is the last one in the log of a run that completed.
    report = out / "report.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(strict), "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}", "-rd", f"log={out / 'deck.log'}"]
    start = time.monotonic()
    with open(out / "klayout.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.limit).returncode
        except subprocess.TimeoutExpired:
            raise NotRun(f"KLayout had not finished after {arguments.limit} s") from None
        except FileNotFoundError:
            raise NotRun("no klayout on the path") from None
    if status != 0:
        raise NotRun(f"KLayout ended with exit {status} ({out / 'klayout.log'})")
    print(f"strict antenna deck on {arguments.top}: {time.monotonic() - start:.0f} s")
    return judge(report)


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:])
    parser.add_argument("--judge")
    parser.add_argument("--deck")
    parser.add_argument("--config")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--limit", type=int, default=7200)
    parser.add_argument("gds", nargs="?")
    parser.add_argument("top", nargs="?")
    parser.add_argument("out", nargs="?")
    arguments = parser.parse_args()
    try:
        if arguments.judge:
            passed = judge(arguments.judge)
        elif arguments.deck and arguments.out:
            passed = run(arguments)
        else:
            parser.error("--deck, GDS, TOP_CELL and OUT_DIR are needed")
    except NotRun as problem:
        print(f"ANTENNA STRICT NOT RUN: {problem}")
        sys.exit(2)
    except Exception as problem:
        print(f"ANTENNA STRICT NOT RUN: {type(problem).__name__}: {problem}")
        sys.exit(2)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
