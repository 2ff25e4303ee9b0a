#!/usr/bin/env python3
"""Usage: check_endpoints.py GLOBAL_ROUTE_TSV SIGNOFF_TSV MARGIN UNCERTAINTY

Every endpoint that meets its stage margin after global routing must also meet sign-off timing.
The tables are those of flow/stage_slack.tcl. The SDC already holds the uncertainty, so an endpoint
meets the margin when its setup slack at global route is at least MARGIN - UNCERTAINTY and its
hold slack is not negative. It meets sign-off when neither slack is negative there.
"""

import csv
import sys
from pathlib import Path

UNTIMED = 1e20


def fail(text):
    print(f"STAGE ENDPOINTS NOT RUN: {text}")
    sys.exit(1)


def read(path):
    if not Path(path).is_file():
        fail(f"no table {path}")
    slacks = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["endpoint", "setup_slow_ns", "hold_fast_ns"]:
            fail(f"{path} has the columns {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                slacks[row["endpoint"]] = (float(row["setup_slow_ns"]), float(row["hold_fast_ns"]))
            except (TypeError, ValueError):
                fail(f"{path} line {number} is not an endpoint with two slacks")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def met(value, bound):
    return abs(value) >= UNTIMED or value >= bound


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    stage = read(sys.argv[1])
    signoff = read(sys.argv[2])
    margin = float(sys.argv[3])
    beyond = margin - float(sys.argv[4])

    meeting = [name for name, (setup, hold) in stage.items() if met(setup, beyond) and met(hold, 0.0)]
    absent = [name for name in meeting if name not in signoff]
    if absent:
        fail(f"sign-off timed {len(absent)} of the endpoints that meet the margin at global route "
             f"under other names or not at all, {absent[0]} first")

    setup_misses = sorted((name for name in meeting if not met(signoff[name][0], 0.0)), key=lambda n: signoff[n][0])
    hold_misses = sorted((name for name in meeting if not met(signoff[name][1], 0.0)), key=lambda n: signoff[n][1])
    timed = [name for name in meeting if abs(signoff[name][0]) < UNTIMED]
    if not timed:
        fail(f"no endpoint meets the margin of {margin:.2f} ns at global route, so none can be compared")
    least = min(timed, key=lambda name: signoff[name][0])
    optimism = {name: stage[name][0] - signoff[name][0] for name in timed if abs(stage[name][0]) < UNTIMED}
    largest = max(optimism, key=optimism.get)

    print(f"endpoints at global route {len(stage)}, at sign-off {len(signoff)}")
    print(f"{len(meeting)} meet the margin of {margin:.2f} ns (setup slack {beyond:.2f} ns beyond the SDC, hold 0)")
    print(f"least sign-off setup slack among them {signoff[least][0]:+.3f} ns at {least}")
    print(f"largest optimism {optimism[largest]:+.3f} ns at {largest} "
          f"({stage[largest][0]:+.3f} at global route, {signoff[largest][0]:+.3f} at sign-off)")
    print(f"margin that would cover every endpoint's optimism {float(sys.argv[4]) + max(0.0, optimism[largest]):.3f} ns")
    for name in setup_misses[:10]:
        print(f"  setup miss {name}: {stage[name][0]:+.3f} ns at global route, {signoff[name][0]:+.3f} ns at sign-off")
    for name in hold_misses[:10]:
        print(f"  hold miss {name}: {stage[name][1]:+.3f} ns at global route, {signoff[name][1]:+.3f} ns at sign-off")

    figure = (f"{len(setup_misses)} setup and {len(hold_misses)} hold misses at sign-off among {len(meeting)} "
              f"endpoints that meet the {margin:.2f} ns margin at global route; largest optimism "
              f"{optimism[largest]:+.3f} ns")
    if setup_misses or hold_misses:
        print(f"STAGE ENDPOINTS FAIL: {figure}")
        sys.exit(1)
    print(f"STAGE ENDPOINTS PASS: {figure}")


if __name__ == "__main__":
    main()
