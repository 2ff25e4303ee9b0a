#!/usr/bin/env python3
"""Write a level's interface table from its hand-off views, or compare a new table with a release's.

usage: interface_table.py write LEVEL VIEW_DIR OUT --release R --commit C --run N [--lef LEF]
       interface_table.py compare LEVEL REFERENCE NEW [--views VIEW_DIR --release R --commit C --run N
                                                       [--lef LEF]] [--report FILE]
"""
import argparse
import hashlib
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
LARGEST = 8
# Bands of a Liberty figure's change, in ns
BANDS = (0.001, 0.010, 0.050)


class NotRun(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise NotRun(f"{what} {path}: {error.strerror}")


# LEF
def lef_statements(path):
    """(line, words) of every statement. Block keywords (MACRO, PIN, PORT, OBS, END) take their line."""
    statement, start = [], None
    for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not statement and words and words[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS") \
                and ";" not in words:
            yield number, words
            continue
        for word in words:
            if start is None:
                start = number
            if word == ";":
                yield start, statement
                statement, start = [], None
            else:
                statement.append(word)
    if statement:
        raise NotRun(f"{path}:{start}: statement without an end: {' '.join(statement)}")


def microns(text, path, number):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise NotRun(f"{path}:{number}: not a number: {text}")


def read_lef(path, level):
    macro = {"pins": {}, "obstructions": [], "origin": (0, 0)}
    pin = None
    layer = None
    block = None
    found = False
    header = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
    for number, words in lef_statements(path):
        key = words[0]

        # Outside the macro
        if block is None:
            if key in header or key == "LIBRARY" or words == ["END", "LIBRARY"]:
                continue
            if key == "UNITS":
                block = "units"
                continue
            if key == "MACRO":
                if words[1] != level:
                    raise NotRun(f"{path}:{number}: macro {words[1]}, not {level}")
                block, found = "macro", True
                continue
        elif block == "units":
            if key == "DATABASE":
                if words[1:] != ["MICRONS", "1000"]:
                    raise NotRun(f"{path}:{number}: database units {' '.join(words[1:])}, not 1000 per micron")
                continue
            if words == ["END", "UNITS"]:
                block = None
                continue

        # Macro
        elif block == "macro":
            if key == "CLASS":
                macro["class"] = " ".join(words[1:])
                continue
            if key == "FOREIGN":
                macro["foreign"] = (words[1], *[microns(x, path, number) for x in words[2:4]])
                continue
            if key == "ORIGIN":
                macro["origin"] = tuple(microns(x, path, number) for x in words[1:3])
                continue
            if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (microns(words[1], path, number), microns(words[3], path, number))
                continue
            if key == "PIN":
                pin = {"direction": "-", "use": "-", "shapes": []}
                if words[1] in macro["pins"]:
                    raise NotRun(f"{path}:{number}: pin {words[1]} twice")
                macro["pins"][words[1]] = pin
                block, layer = "pin", None
                continue
            if key == "OBS":
                block, layer = "obs", None
                continue
            if words == ["END", level]:
                block = "done"
                continue
        elif block == "pin":
            if key == "DIRECTION":
                pin["direction"] = " ".join(words[1:])
                continue
            if key == "USE":
                pin["use"] = words[1]
                continue
            if key == "SHAPE" or key.startswith("ANTENNA"):
                continue
            if key == "PORT":
                block = "port"
                continue
            if key == "END" and words[1] in macro["pins"]:
                block = "macro"
                continue

        # Shapes of a port or of the obstruction
        elif block in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
                continue
            if key == "RECT":
                corners = words[1:]
                if corners and corners[0] == "MASK":
                    corners = corners[2:]
                if layer is None or len(corners) != 4:
                    raise NotRun(f"{path}:{number}: rectangle not read: {' '.join(words)}")
                x1, y1, x2, y2 = (microns(x, path, number) for x in corners)
                shape = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                (pin["shapes"] if block == "port" else macro["obstructions"]).append(shape)
                continue
            if words == ["END"]:
                block = "pin" if block == "port" else "macro"
                continue
        elif block == "done" and words == ["END", "LIBRARY"]:
            continue
        raise NotRun(f"{path}:{number}: statement not read: {' '.join(words)}")

    if not found or "size" not in macro:
        raise NotRun(f"{path}: no macro {level} with a SIZE")
    if not macro["pins"]:
        raise NotRun(f"{path}: macro {level} has no pins")
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            raise NotRun(f"{path}: pin {name} has no rectangle")
    return macro


# Liberty
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')
PUNCTUATION = set("{}():;,")


def liberty_tokens(path):
    """(text, line, mark) of every token; mark is the punctuation character, or None for a word or string."""
    text = read_text(path, "Liberty view")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        for token in TOKEN.findall(line):
            if token.startswith('"'):
                tokens.append((token[1:-1], number, None))
            else:
                tokens.append((token, number, token if token in PUNCTUATION else None))
    return tokens


def liberty_group(tokens, at, path):
    """Parse statements from at up to the closing brace. Returns (attributes, groups, next index)."""
    attributes, groups = {}, []
    mark = lambda index: tokens[index][2] if index < len(tokens) else None
    while at < len(tokens):
        word, number, _ = tokens[at]
        if mark(at) == "}":
            return attributes, groups, at + 1
        if mark(at) is not None:
            raise NotRun(f"{path}:{number}: statement not read at {word!r}")
        if mark(at + 1) == ":":
            value = []
            at += 2
            while at < len(tokens) and mark(at) != ";":
                if mark(at) is not None:
                    raise NotRun(f"{path}:{number}: attribute {word} not closed")
                value.append(tokens[at][0])
                at += 1
            attributes[word] = " ".join(value)
            at += 1
        elif mark(at + 1) == "(":
            arguments = []
            at += 2
            while at < len(tokens) and mark(at) != ")":
                if mark(at) is None:
                    arguments.append(tokens[at][0])
                elif mark(at) != ",":
                    raise NotRun(f"{path}:{number}: {word}(...) not closed")
                at += 1
            at += 1
            if mark(at) == "{":
                inner, children, at = liberty_group(tokens, at + 1, path)
                groups.append((word, arguments, inner, children))
            else:
                attributes.setdefault(word, arguments)
                if mark(at) == ";":
                    at += 1
        else:
            raise NotRun(f"{path}:{number}: statement not read at {word!r}")
    raise NotRun(f"{path}: a group is not closed")


def numbers(text, path, where):
    try:
        return [float(x) for x in text.split(",")]
    except ValueError:
        raise NotRun(f"{path}: {where}: not a list of numbers: {text!r}")


def figure(text):
    return format(float(text), ".6g")


def table_figure(group, templates, path, where):
    """Value at the middle of a table and the index values there."""
    name, arguments, attributes, _ = group
    if "values" not in attributes:
        raise NotRun(f"{path}: {where} {name} has no values")
    rows = [numbers(row, path, where) for row in attributes["values"]]
    if len({len(row) for row in rows}) != 1:
        raise NotRun(f"{path}: {where} {name} has rows of unequal length")
    template = arguments[0] if arguments else "scalar"
    if template == "scalar" and len(rows) == 1 and len(rows[0]) == 1:
        return format(rows[0][0], ".6g"), "-"
    if template not in templates:
        raise NotRun(f"{path}: {where} {name} uses template {template}, which the view lacks")
    indices = dict(templates[template])
    for key in ("index_1", "index_2"):
        if key in attributes:
            indices[key] = numbers(attributes[key][0], path, where)
    # A 1-D table is one row across index_1, a 2-D table one row for each index_1 value.
    if "index_2" in indices:
        first, second = indices["index_1"], indices["index_2"]
        if len(rows) != len(first) or len(rows[0]) != len(second):
            raise NotRun(f"{path}: {where} {name} does not fit template {template}")
        row, column = len(first) // 2, len(second) // 2
        return format(rows[row][column], ".6g"), f"@{first[row]:g},{second[column]:g}"
    first = indices.get("index_1")
    if first is None or len(rows) != 1 or len(rows[0]) != len(first):
        raise NotRun(f"{path}: {where} {name} does not fit template {template}")
    column = len(first) // 2
    return format(rows[0][column], ".6g"), f"@{first[column]:g}"


def read_liberty(path, level):
    tokens = liberty_tokens(path)
    if len(tokens) < 5 or tokens[0][:3:2] != ("library", None) or [token[2] for token in tokens[1:5]] != ["(", None, ")", "{"]:
        raise NotRun(f"{path}: no library group")
    attributes, groups, _ = liberty_group(tokens, 5, path)
    library = tokens[2][0]
    if attributes.get("time_unit") != "1ns" or attributes.get("capacitive_load_unit") != ["1", "pF"]:
        raise NotRun(f"{path}: units are not ns and pF")

    templates = {}
    for name, arguments, inner, _ in groups:
        if name == "lu_table_template":
            templates[arguments[0]] = {key: numbers(inner[key][0], path, f"template {arguments[0]}")
                                       for key in ("index_1", "index_2") if key in inner}
    cells = [group for group in groups if group[0] == "cell" and group[1] == [level]]
    if len(cells) != 1:
        raise NotRun(f"{path}: {len(cells)} cells named {level}")

    # Pins, bus members among them
    pins = []
    for name, arguments, inner, children in cells[0][3]:
        if name == "pin":
            pins.append((arguments[0], inner, children))
        elif name == "bus":
            pins.extend((child[1][0], child[2], child[3]) for child in children if child[0] == "pin")
    if not pins:
        raise NotRun(f"{path}: cell {level} has no pins")

    capacitance, arcs = {}, {}
    for pin, inner, children in pins:
        if "direction" not in inner:
            raise NotRun(f"{path}: pin {pin} has no direction")
        capacitance[pin] = " ".join([inner["direction"]] + [
            figure(inner[key]) if key in inner else "-"
            for key in ("rise_capacitance", "fall_capacitance", "max_transition", "max_capacitance")])
        for group in children:
            if group[0] != "timing":
                continue
            timing = group[2]
            key = (pin, timing.get("related_pin", "-"), timing.get("timing_type", "combinational"),
                   timing.get("timing_sense", "-"), timing.get("sdf_cond", "-").replace(" ", ""))
            if key in arcs:
                raise NotRun(f"{path}: pin {pin} has two arcs {' '.join(key[1:])}")
            tables = {table[0]: table for table in group[3]}
            pairs = [("cell_rise", "cell_fall"), ("rise_constraint", "fall_constraint")]
            pair = next((pair for pair in pairs if any(name in tables for name in pair)), None)
            if pair is None:
                raise NotRun(f"{path}: pin {pin} arc {' '.join(key[1:])} has no delay or constraint table")
            figures, points = [], []
            for name in pair:
                if name in tables:
                    value, point = table_figure(tables[name], templates, path, f"pin {pin}")
                else:
                    value, point = "-", "-"
                figures.append(value)
                points.append(point)
            point = points[0] if points[0] == points[1] or points[1] == "-" else "/".join(points)
            arcs[key] = (*figures, point)
    view = (library, attributes.get("nom_voltage", "-"), attributes.get("nom_temperature", "-"))
    return view, capacitance, arcs


# Table
def write_table(arguments):
    level = arguments.level
    lef = arguments.lef or os.path.join(arguments.views, f"{level}.lef")
    libraries = {corner: os.path.join(arguments.views, f"{level}_{corner}.lib") for corner in CORNERS}
    macro = read_lef(lef, level)
    views = {corner: read_liberty(path, level) for corner, path in libraries.items()}

    command = (f"scripts/interface_table.py write {level} {arguments.views} {arguments.out} "
               f"--release {arguments.release} --commit {arguments.commit} --run {arguments.run}"
               + (f" --lef {arguments.lef}" if arguments.lef else ""))
    lines = [f"# Interface table of {level}, generated by scripts/interface_table.py; do not edit",
             f"# release {arguments.release}, commit {arguments.commit}, run {arguments.run}",
             f"# command: {command}",
             f"# LEF {lef} sha256 {sha256(lef)}"]
    lines += [f"# Liberty {corner} {path} sha256 {sha256(path)}" for corner, path in libraries.items()]
    lines.append("# lengths in um; Liberty figures in ns and pF, each table read at its middle index point (@)")

    # Outline
    um = lambda value: f"{value / 1000:.3f}"
    lines.append(f"macro {level} class {macro.get('class', '-')}")
    if "foreign" in macro:
        name, x, y = macro["foreign"]
        lines.append(f"foreign {name} {um(x)} {um(y)}")
    lines.append(f"origin {um(macro['origin'][0])} {um(macro['origin'][1])}")
    lines.append(f"size {um(macro['size'][0])} {um(macro['size'][1])}")
    for layer, *box in sorted(macro["obstructions"]):
        lines.append(f"obstruction {layer} {' '.join(um(value) for value in box)}")

    # Pins and their shapes
    for name in sorted(macro["pins"], key=natural):
        pin = macro["pins"][name]
        lines.append(f"pin {name} {pin['direction'].replace(' ', '_')} {pin['use']}")
        for layer, *box in sorted(pin["shapes"]):
            lines.append(f"shape {name} {layer} {' '.join(um(value) for value in box)}")

    # Liberty, corner by corner
    for corner in CORNERS:
        (library, voltage, temperature), capacitance, arcs = views[corner]
        lines.append(f"view {corner} {library} {voltage} V {temperature} C")
        for pin in sorted(capacitance, key=natural):
            lines.append(f"capacitance {corner} {pin} {capacitance[pin]}")
        for key in sorted(arcs, key=lambda key: (natural(key[0]), key[1:])):
            lines.append(f"arc {corner} {' '.join(key)} {' '.join(arcs[key])}")

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    arcs = sum(len(views[corner][2]) for corner in CORNERS)
    print(f"interface table {arguments.out}: {len(macro['pins'])} pins, "
          f"{sum(len(pin['shapes']) for pin in macro['pins'].values())} pin shapes, {arcs} arcs over 3 corners")


def read_table(path):
    table = {"header": {}, "outline": [], "pins": {}, "shapes": {}, "views": {}, "capacitance": {}, "arcs": {}}
    for number, line in enumerate(read_text(path, "interface table").splitlines(), 1):
        if line.startswith("# release "):
            table["header"]["release"] = line[2:]
        if not line or line.startswith("#"):
            continue
        words = line.split()
        kind = words[0]
        try:
            if kind in ("macro", "foreign", "origin", "size", "obstruction"):
                table["outline"].append(line)
            elif kind == "pin":
                table["pins"][words[1]] = (words[2], words[3])
            elif kind == "shape":
                table["shapes"].setdefault(words[1], []).append((words[2], *[float(x) for x in words[3:7]]))
            elif kind == "view":
                table["views"][words[1]] = " ".join(words[2:])
            elif kind == "capacitance":
                table["capacitance"][(words[1], words[2])] = words[3:8]
            elif kind == "arc":
                table["arcs"][(words[1], *words[2:7])] = (words[7], words[8], words[9])
            else:
                raise IndexError
        except (IndexError, ValueError):
            raise NotRun(f"{path}:{number}: line not read: {line}")
    if not table["pins"] or not table["outline"]:
        raise NotRun(f"{path}: no pins or no outline")
    for corner in CORNERS:
        if corner not in table["views"]:
            raise NotRun(f"{path}: no Liberty view of the {corner} corner")
    return table


def describe_shapes(name, before, after):
    """Lines that say how a pin's shapes changed."""
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    box = lambda shape: f"{shape[1]:.3f} {shape[2]:.3f} {shape[3]:.3f} {shape[4]:.3f}"
    lines = []
    if len(removed) == len(added):
        for old, new in zip(removed, added):
            dx, dy = new[1] - old[1], new[2] - old[2]
            same_size = abs((new[3] - new[1]) - (old[3] - old[1])) < 5e-4 and \
                abs((new[4] - new[2]) - (old[4] - old[2])) < 5e-4
            if old[0] == new[0] and same_size:
                lines.append(f"pin {name} moved by dx {dx:+.3f} dy {dy:+.3f} um on {old[0]}: {box(old)} -> {box(new)}")
            elif old[0] != new[0]:
                lines.append(f"pin {name} moved from {old[0]} to {new[0]}: {box(old)} -> {box(new)}")
            else:
                lines.append(f"pin {name} reshaped on {old[0]}: {box(old)} -> {box(new)}")
        return lines
    lines += [f"pin {name} lost shape {shape[0]} {box(shape)}" for shape in removed]
    lines += [f"pin {name} gained shape {shape[0]} {box(shape)}" for shape in added]
    return lines


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def band_counts(changes):
    counts = [0] * (len(BANDS) + 1)
    for size in changes:
        counts[sum(size >= bound for bound in BANDS)] += 1
    return counts


def compare(arguments):
    level = arguments.level
    if arguments.views:
        arguments.out = arguments.new
        write_table(arguments)
    reference = read_table(arguments.reference)
    new = read_table(arguments.new)
    lines = [f"{level}: interface of {arguments.new} ({new['header'].get('release', 'release not named')}) "
             f"against {arguments.reference} ({reference['header'].get('release', 'release not named')})"]
    failures = []

    # Outline
    if reference["outline"] != new["outline"]:
        for line in sorted(set(reference["outline"]) - set(new["outline"])):
            failures.append(f"outline: only in the reference: {line}")
        for line in sorted(set(new["outline"]) - set(reference["outline"])):
            failures.append(f"outline: only in the new views: {line}")
        if not failures:
            failures.append("outline: the same lines in another order")

    # Pins
    for name in sorted(set(reference["pins"]) - set(new["pins"]), key=natural):
        failures.append(f"pin {name} is missing from the new views")
    for name in sorted(set(new["pins"]) - set(reference["pins"]), key=natural):
        failures.append(f"pin {name} is new")
    common = sorted(set(reference["pins"]) & set(new["pins"]), key=natural)
    for name in common:
        (old_direction, old_use), (new_direction, new_use) = reference["pins"][name], new["pins"][name]
        if old_direction != new_direction:
            failures.append(f"pin {name} direction {old_direction} -> {new_direction}")
        if old_use != new_use:
            failures.append(f"pin {name} use {old_use} -> {new_use}")
        before, after = reference["shapes"].get(name, []), new["shapes"].get(name, [])
        if sorted(before) != sorted(after):
            failures += describe_shapes(name, before, after)
    # The new views must agree among themselves on the signal pins.
    signals = {name for name, (_, use) in new["pins"].items() if use not in ("POWER", "GROUND")}
    for corner in CORNERS:
        ported = {pin for (view, pin) in new["capacitance"] if view == corner}
        for name in sorted(signals - ported, key=natural):
            failures.append(f"pin {name} is in the new LEF but not in the {corner} Liberty view")
        for name in sorted(ported - signals, key=natural):
            failures.append(f"pin {name} is in the {corner} Liberty view but not in the new LEF")

    shapes = sum(len(shapes) for shapes in reference["shapes"].values())
    lines += failures
    lines.append(f"physical: {len(reference['outline'])} outline lines, {len(reference['pins'])} pins and {shapes} "
                 f"pin shapes in the reference, {plural(len(failures), 'difference')}")

    # Liberty, listed only
    lines.append("Liberty (listed, not judged):")
    summary = []
    for corner in CORNERS:
        if reference["views"][corner] != new["views"][corner]:
            lines.append(f"  {corner}: view {reference['views'][corner]} -> {new['views'][corner]}")
        old_arcs = {key[1:]: value for key, value in reference["arcs"].items() if key[0] == corner}
        new_arcs = {key[1:]: value for key, value in new["arcs"].items() if key[0] == corner}
        removed = sorted(set(old_arcs) - set(new_arcs), key=lambda key: (natural(key[0]), key[1:]))
        added = sorted(set(new_arcs) - set(old_arcs), key=lambda key: (natural(key[0]), key[1:]))
        changes, moved_points = [], 0
        for key in set(old_arcs) & set(new_arcs):
            old, fresh = old_arcs[key], new_arcs[key]
            if old[2] != fresh[2]:
                moved_points += 1
            deltas = [float(b) - float(a) for a, b in zip(old[:2], fresh[:2]) if "-" not in (a, b)]
            if any(delta != 0 for delta in deltas) or old[:2] != fresh[:2]:
                largest = max(deltas, key=abs, default=0.0)
                changes.append((abs(largest), key, old, fresh, largest))
        changes.sort(key=lambda change: (-change[0], natural(change[1][0]), change[1][1:]))
        counts = band_counts(change[0] for change in changes)
        lines.append(f"  {corner}: {len(old_arcs)} arcs in the reference, {len(new_arcs)} new, {len(added)} added, "
                     f"{len(removed)} removed, {len(changes)} with changed figures (under 1 ps {counts[0]}, "
                     f"1 to 10 ps {counts[1]}, 10 to 50 ps {counts[2]}, 50 ps or more {counts[3]}), "
                     f"{moved_points} read at another index point")
        lines += [f"    removed: {' '.join(key)}" for key in removed]
        lines += [f"    added: {' '.join(key)}" for key in added]
        for _, key, old, fresh, largest in changes[:LARGEST]:
            lines.append(f"    {' '.join(key)}: rise {old[0]} -> {fresh[0]}, fall {old[1]} -> {fresh[1]} "
                         f"({largest * 1000:+.1f} ps)")

        # Port capacitance and limits
        old_pins = {key[1]: value for key, value in reference["capacitance"].items() if key[0] == corner}
        new_pins = {key[1]: value for key, value in new["capacitance"].items() if key[0] == corner}
        capacitance = []
        for pin in set(old_pins) & set(new_pins):
            if old_pins[pin] != new_pins[pin]:
                pairs = [(a, b) for a, b in zip(old_pins[pin][1:3], new_pins[pin][1:3]) if "-" not in (a, b)]
                size = max((abs(float(b) - float(a)) for a, b in pairs), default=0.0)
                capacitance.append((size, pin))
        capacitance.sort(key=lambda change: (-change[0], natural(change[1])))
        lines.append(f"  {corner}: {len(capacitance)} of {len(old_pins)} pins with changed capacitance or limits, "
                     f"{len(set(old_pins) ^ set(new_pins))} pins in one view only")
        for size, pin in capacitance[:LARGEST]:
            lines.append(f"    {pin}: direction, rise and fall capacitance, max transition, max capacitance "
                         f"{' '.join(old_pins[pin])} -> {' '.join(new_pins[pin])}")
        summary.append(f"{corner} {len(added)}/{len(removed)}/{len(changes)}")

    verdict = "FAIL" if failures else "PASS"
    result = (f"{plural(len(failures), 'difference')} of outline, pins or pin shapes" if failures
              else f"outline, {len(reference['pins'])} pins and {shapes} pin shapes as in the reference")
    lines.append(f"INTERFACE {verdict}: {level} {result}; Liberty arcs added/removed/changed "
                 f"{', '.join(summary)}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("write")
    write.add_argument("level")
    write.add_argument("views")
    write.add_argument("out")
    check = modes.add_parser("compare")
    check.add_argument("level")
    check.add_argument("reference")
    check.add_argument("new")
    check.add_argument("--views")
    check.add_argument("--report")
    for mode in (write, check):
        mode.add_argument("--lef")
        mode.add_argument("--release", required=mode is write)
        mode.add_argument("--commit", required=mode is write)
        mode.add_argument("--run", required=mode is write)
    arguments = parser.parse_args()

    if arguments.mode == "write":
        write_table(arguments)
        return 0
    if arguments.views and not (arguments.release and arguments.commit and arguments.run):
        raise NotRun("--views needs --release, --commit and --run for the new table's header")
    return compare(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NotRun as error:
        print(f"INTERFACE NOT RUN: {error}")
        sys.exit(2)
