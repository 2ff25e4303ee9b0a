#!/usr/bin/env python3
"""Per-layer wire capacitance fitted to extraction, from routed levels sampled by flow/rc_sample.tcl.

Usage: rc_fit.py PRESENT_RC OUT_TCL TARGET LEVEL=SAMPLE_DIR...

Each SAMPLE_DIR holds the unit estimates unit_Metal1.spef to unit_Metal5.spef, extract.spef and
lengths.tsv. PRESENT_RC is the rc.tcl in force, whose resistance and Metal1 values are kept.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FITTED = ["Metal2", "Metal3", "Metal4", "Metal5"]
LONG_UM = 100.0
NET_LIMIT = 0.10
UNIT = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Wire capacitance (F) and summed resistance (ohm) of each net."""
    names = {}
    caps = {}
    resistance = defaultdict(float)
    c_unit = r_unit = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_unit = float(words[1]) * UNIT[words[2].upper()]
            elif key == "*R_UNIT":
                r_unit = float(words[1]) * UNIT[words[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and net is None and len(words) == 2:
                names[key] = plain(words[1])
            elif key == "*D_NET":
                net = names.get(words[1], plain(words[1]))
                caps[net] = float(words[2]) * c_unit
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "*RES" and net is not None and len(words) >= 4:
                resistance[net] += float(words[3]) * r_unit
    if c_unit is None or r_unit is None or not caps:
        sys.exit(f"rc_fit: {path} holds no units or no nets")
    return caps, resistance


def read_lengths(path):
    lengths = defaultdict(lambda: np.zeros(len(LAYERS)))
    vias = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            net, layer, length, count = line.rstrip("\n").split("\t")
            net = plain(net)
            if layer in LAYERS:
                lengths[net][LAYERS.index(layer)] += float(length)
            vias[net] = int(count)
    return lengths, vias


def read_rc(path):
    values = {}
    pattern = r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)"
    with open(path) as handle:
        for line in handle:
            found = re.match(pattern, line)
            if found:
                values[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        sys.exit(f"rc_fit: {path} sets no values for {' '.join(missing)}")
    return values


def read_level(sample):
    """Estimated length by layer (um) and extracted capacitance (fF) of the long nets."""
    for name in [f"unit_{layer}.spef" for layer in LAYERS] + ["extract.spef", "lengths.tsv"]:
        if not (sample / name).is_file():
            sys.exit(f"rc_fit: no file {sample / name}")
    extract, _ = read_spef(sample / "extract.spef")
    routed, _ = read_lengths(sample / "lengths.tsv")
    units = [read_spef(sample / f"unit_{layer}.spef")[0] for layer in LAYERS]

    # Same long nets as scripts/check_rc.py
    long_nets = [net for net in routed if routed[net].sum() > LONG_UM]
    usable = [net for net in long_nets if net in extract and extract[net] > 0 and all(net in unit for unit in units)]
    if len(usable) < 0.99 * len(long_nets):
        sys.exit(f"rc_fit: {sample}: only {len(usable)} of {len(long_nets)} long nets have both an estimate and an extraction")
    estimated = np.array([[unit[net] * 1e15 for unit in units] for net in usable])
    extracted = np.array([extract[net] * 1e15 for net in usable])
    return estimated, extracted


def score(estimated, extracted, per_um):
    prediction = estimated @ per_um
    error = prediction / extracted - 1.0
    return prediction.sum() / extracted.sum() - 1.0, 100.0 * np.mean(np.abs(error) <= NET_LIMIT)


def main():
    if len(sys.argv) < 5 or any("=" not in word for word in sys.argv[4:]):
        sys.exit(__doc__)
    present_rc, out_tcl, target = sys.argv[1:4]
    levels = dict(word.split("=", 1) for word in sys.argv[4:])
    present = read_rc(present_rc)
    samples = {name: read_level(Path(folder)) for name, folder in levels.items()}

    # Least squares on each long net's relative error, every level's nets together
    # Metal1 stays at its present value and enters as a known part of each net.
    fixed = [LAYERS.index(layer) for layer in LAYERS if layer not in FITTED]
    free = [LAYERS.index(layer) for layer in FITTED]
    fixed_per_um = np.array([present[LAYERS[index]][1] * 1e3 for index in fixed])
    rows = []
    targets = []
    for estimated, extracted in samples.values():
        known = estimated[:, fixed] @ fixed_per_um
        rows.append(estimated[:, free] / extracted[:, None])
        targets.append(1.0 - known / extracted)
    solution, *_ = np.linalg.lstsq(np.vstack(rows), np.concatenate(targets), rcond=None)
    if np.any(solution <= 0):
        sys.exit(f"rc_fit: the fit gives a capacitance of zero or less: {solution}")

    per_um = np.array([present[layer][1] * 1e3 for layer in LAYERS])
    per_um[free] = solution
    for name, (estimated, extracted) in samples.items():
        before = score(estimated, extracted, np.array([present[layer][1] * 1e3 for layer in LAYERS]))
        after = score(estimated, extracted, per_um)
        print(f"{name}: {len(extracted)} nets over {LONG_UM:.0f} um rebuilt from the unit estimates, their sum "
              f"{before[0]:+.1%} and {before[1]:.1f}% within 10% with the present values, "
              f"{after[0]:+.1%} and {after[1]:.1f}% with the fitted ones")

    with open(out_tcl, "w") as handle:
        handle.write(f"# Generated by flow/rc_fit.py ({target}) from the routed {' and '.join(levels)}: capacitance fitted\n")
        handle.write("# to extraction on the global-route estimate's own layer lengths, resistance and Metal1 kept\n")
        for index, layer in enumerate(LAYERS):
            resistance = present[layer][0]
            capacitance = per_um[index] * 1e-3
            handle.write(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}\n")
            print(f"{layer}: {resistance:.3E} kohm/um, {capacitance:.3E} pF/um (present {present[layer][1]:.3E})")


if __name__ == "__main__":
    main()
