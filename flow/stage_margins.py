#!/usr/bin/env python3
"""Usage: stage_margins.py UNCERTAINTY FOLDER (endpoint tables of flow/stage_slack.tcl)"""

import csv
import sys
from pathlib import Path

STAGES = ("tree", "global_route")
WORST = 500


def read(path):
    slacks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            setup = float(row["setup_slow_ns"])
            if abs(setup) < 1e20:
                slacks[row["endpoint"]] = setup
    if not slacks:
        sys.exit(f"stage_margins: no timed endpoint in {path}")
    return slacks


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


# A stage's optimism at an endpoint is its setup slack there less sign-off's. The stage needs the
# uncertainty plus the largest optimism, so that an endpoint meeting it also meets sign-off.
def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    uncertainty = float(sys.argv[1])
    folder = Path(sys.argv[2])
    signoff = read(folder / "signoff.endpoints.tsv")
    worst = set(sorted(signoff, key=signoff.get)[:WORST])

    print(f"{'stage':<14}{'endpoints':>10}{'mean':>9}{'p99':>9}{'max':>9}"
          f"{'max, worst ' + str(WORST):>18}{'margin':>9}")
    for stage in STAGES:
        slacks = read(folder / f"{stage}.endpoints.tsv")
        common = [name for name in slacks if name in signoff]
        if len(common) < 0.9 * len(signoff):
            sys.exit(f"stage_margins: {stage} shares only {len(common)} of {len(signoff)} endpoints with sign-off")
        optimism = [slacks[name] - signoff[name] for name in common]
        near = [slacks[name] - signoff[name] for name in common if name in worst]
        largest = max(optimism)
        print(f"{stage:<14}{len(common):>10}{sum(optimism) / len(optimism):>9.3f}"
              f"{quantile(optimism, 0.99):>9.3f}{largest:>9.3f}{max(near):>18.3f}"
              f"{uncertainty + max(0.0, largest):>9.3f}")
    print(f"{'signoff':<14}{len(signoff):>10}{'':>45}{uncertainty:>9.3f}")


if __name__ == "__main__":
    main()
