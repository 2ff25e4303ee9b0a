#!/usr/bin/env python3
"""Where the global-route estimate of a long net's capacitance goes wrong: its lengths by layer or
its capacitance per micron.

Usage: rc_reading.py RC_TCL SAMPLE_DIR

SAMPLE_DIR holds what flow/rc_sample.tcl writes for one level: estimate.spef, the unit estimates
unit_Metal1.spef to unit_Metal5.spef, extract.spef and lengths.tsv. RC_TCL holds the wire values
that made estimate.spef.
"""

import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

from rc_fit import LAYERS, LONG_UM, NET_LIMIT, UNIT, plain, read_lengths, read_rc, read_spef


def read_coupling(path):
    """Coupling capacitance (F) of each net, the sum of its two-node *CAP entries."""
    names = {}
    coupling = defaultdict(float)
    c_unit = None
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
            elif key.startswith("*") and key[1:].isdigit() and net is None and len(words) == 2:
                names[key] = plain(words[1])
            elif key == "*D_NET":
                net = names.get(words[1], plain(words[1]))
                coupling[net] += 0.0
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "*CAP" and net is not None and len(words) == 4:
                coupling[net] += float(words[3]) * c_unit
    return coupling


def within(values):
    return 100.0 * np.mean(np.abs(values) <= NET_LIMIT)


def fit(lengths, extracted):
    solution, *_ = np.linalg.lstsq(lengths / extracted[:, None], np.ones(len(extracted)), rcond=None)
    return lengths @ solution


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rc = read_rc(sys.argv[1])
    sample = Path(sys.argv[2])
    per_um = np.array([rc[layer][1] * 1e3 for layer in LAYERS])
    estimate, _ = read_spef(sample / "estimate.spef")
    extract, _ = read_spef(sample / "extract.spef")
    coupling = read_coupling(sample / "extract.spef")
    routed, vias = read_lengths(sample / "lengths.tsv")
    units = [read_spef(sample / f"unit_{layer}.spef")[0] for layer in LAYERS]

    nets = [net for net in routed if routed[net].sum() > LONG_UM and net in estimate and extract.get(net, 0) > 0
            and all(net in unit for unit in units)]
    guide = np.array([[unit[net] * 1e15 for unit in units] for net in nets])
    route = np.array([routed[net] for net in nets])
    extracted = np.array([extract[net] * 1e15 for net in nets])
    coupled = np.array([coupling[net] * 1e15 for net in nets])
    flow = np.array([estimate[net] * 1e15 for net in nets])
    via_count = np.array([vias[net] for net in nets])

    # Estimates on the two sets of lengths
    on_guides = guide @ per_um
    on_routes = route @ per_um
    length_error = on_guides / on_routes - 1.0
    per_um_error = on_routes / extracted - 1.0
    error = flow / extracted - 1.0
    total_length = route.sum(axis=1)
    shift = 0.5 * np.abs(guide / guide.sum(axis=1)[:, None] - route / total_length[:, None]).sum(axis=1)

    # Extraction with each net's coupling at the level's mean per routed micron
    mean_coupling = coupled.sum() / total_length.sum()
    plain_coupling = extracted - coupled + mean_coupling * total_length

    print(f"{sample.name}: {len(nets)} nets over {LONG_UM:.0f} um")
    print(f"  flow's estimate: {within(error):.1f}% within 10%, total {flow.sum() / extracted.sum() - 1:+.1%}")
    print(f"  values refitted on the guide lengths: {within(fit(guide, extracted) / extracted - 1):.1f}%, total "
          f"{fit(guide, extracted).sum() / extracted.sum() - 1:+.1%}")
    print(f"  same values on the routed lengths: {within(per_um_error):.1f}%")
    print(f"  values refitted on the routed lengths: {within(fit(route, extracted) / extracted - 1):.1f}%")
    print(f"  routed lengths, refitted, with a via term: "
          f"{within(fit(np.column_stack([route, via_count]), extracted) / extracted - 1):.1f}%")
    print(f"  guide lengths, coupling at its mean per micron: {within(on_guides / plain_coupling - 1):.1f}%")
    print(f"  guide lengths refitted against that: "
          f"{within(fit(guide, plain_coupling) / plain_coupling - 1):.1f}%")
    print(f"  routed lengths refitted against that: "
          f"{within(fit(route, plain_coupling) / plain_coupling - 1):.1f}%")
    print(f"  coupling {coupled.sum() / extracted.sum():.1%} of the extracted capacitance, "
          f"{mean_coupling:.4f} fF/um on average")

    # Where each miss comes from
    misses = np.abs(error) > NET_LIMIT
    length_bad = np.abs(length_error) > NET_LIMIT
    per_um_bad = np.abs(per_um_error) > NET_LIMIT
    print(f"  misses {misses.sum()}: length only {np.sum(misses & length_bad & ~per_um_bad)}, "
          f"per micron only {np.sum(misses & ~length_bad & per_um_bad)}, "
          f"both {np.sum(misses & length_bad & per_um_bad)}, "
          f"neither alone {np.sum(misses & ~length_bad & ~per_um_bad)}")
    logs = np.log1p(error), np.log1p(length_error), np.log1p(per_um_error)
    print(f"  spread (standard deviation of the log ratio): whole {np.std(logs[0]):.3f}, "
          f"lengths {np.std(logs[1]):.3f}, per micron {np.std(logs[2]):.3f}")

    # Guide against route
    ratio = guide.sum(axis=1) / total_length
    print(f"  guide over routed length: median {np.median(ratio):.3f}, middle 90% "
          f"{np.percentile(ratio, 5):.3f} to {np.percentile(ratio, 95):.3f}")
    print(f"  layer shift (share of length on another layer than guided): median {np.median(shift):.1%}, "
          f"95th percentile {np.percentile(shift, 95):.1%}")
    print("  layer      guided um   routed um")
    for index, layer in enumerate(LAYERS):
        print(f"  {layer:8s} {guide[:, index].sum():11.0f} {route[:, index].sum():11.0f}")

    # Error by coupling per micron
    coupling_per_um = coupled / total_length
    edges = np.percentile(coupling_per_um, [0, 20, 40, 60, 80, 100])
    print("  coupling fF/um      nets  within 10%  median error  median per-um error")
    for low, high in zip(edges[:-1], edges[1:]):
        chosen = (coupling_per_um >= low) & (coupling_per_um <= high)
        print(f"  {low:.3f}-{high:.3f}  {chosen.sum():7d}  {within(error[chosen]):9.1f}%  "
              f"{np.median(error[chosen]):+11.1%}  {np.median(per_um_error[chosen]):+11.1%}")
    correlation = np.corrcoef(coupling_per_um, logs[0])[0, 1]
    print(f"  correlation of coupling per micron with the error: {correlation:+.2f}, "
          f"of the length error with the error: {np.corrcoef(logs[1], logs[0])[0, 1]:+.2f}")

    worst = np.argsort(-np.abs(error))[:10]
    print("  worst nets: routed um, guided um, layer shift, coupling fF/um, error, length error, per-um error")
    for index in worst:
        print(f"  {nets[index]}: {total_length[index]:.0f}, {guide[index].sum():.0f}, {shift[index]:.0%}, "
              f"{coupling_per_um[index]:.3f}, {error[index]:+.1%}, {length_error[index]:+.1%}, "
              f"{per_um_error[index]:+.1%}")


if __name__ == "__main__":
    main()
