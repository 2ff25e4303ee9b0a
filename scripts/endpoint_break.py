#!/usr/bin/env python3
"""Usage: endpoint_break.py GLOBAL_ROUTE_TSV SIGNOFF_TSV OUT_TSV

Writes a copy of a sign-off endpoint table in which the endpoint with the largest optimism at
global route misses setup by 10 ps, as a bad input of check_endpoints.py, and prints its name.
"""

import csv
import sys


def read(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    stage = {row["endpoint"]: float(row["setup_slow_ns"]) for row in read(sys.argv[1])}
    rows = read(sys.argv[2])
    timed = [row for row in rows if row["endpoint"] in stage and abs(float(row["setup_slow_ns"])) < 1e20]
    if not timed:
        sys.exit("endpoint_break: the tables share no timed endpoint")
    chosen = max(timed, key=lambda row: stage[row["endpoint"]] - float(row["setup_slow_ns"]))
    chosen["setup_slow_ns"] = "-0.0100"
    with open(sys.argv[3], "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(chosen["endpoint"])


if __name__ == "__main__":
    main()
