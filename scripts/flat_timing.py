#!/usr/bin/env python3
"""Flat timing of the top and its partitions in every mode at the slow and fast corners.

Runs scripts/flat_timing.tcl once for each mode and corner and judges setup and hold. The netlists
and parasitics are those that each level's sign-off run wrote for its routed layout; --top-netlist
and --top-spef time a top that is not routed yet on the files given, with ideal clocks.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from signoff_files import Missing, files  # noqa: E402

RESULT = re.compile(r"^flat (\S+) (\S+): setup WNS (\S+) TNS (\S+) hold WNS (\S+) TNS (\S+) "
                    r"unannotated (\d+) partial (\d+) excused (\d+) partitions (\d+)$")
ENDPOINT = re.compile(r"^flat (\S+) (\S+): worst (setup|hold) endpoint (\S+)$")


def not_run(text):
    print(f"FLAT TIMING NOT RUN: {text}")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--out", required=True)
    parser.add_argument("--part", nargs=2, metavar=("LAYOUT", "SIGNOFF"), required=True)
    parser.add_argument("--top", nargs=2, metavar=("LAYOUT", "SIGNOFF"))
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
    parser.add_argument("--override", nargs=3, action="append", default=[], metavar=("CORNER", "INSTANCE", "SPEF"),
                        help="a SPEF in place of the partition's own for one instance at one corner")
    parser.add_argument("--classes", action="store_true",
                        help="also report the worst setup slack of each class of path and list the failing endpoints")
    return parser.parse_args()


def main():
    options = arguments()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    corners = dict(options.libs)

    # Inputs
    problems = []
    if options.top_netlist:
        clocks = "ideal"
        top = {"netlist": options.top_netlist, **{corner: options.top_spef for corner in corners}}
        problems += [f"no file {path}" for path in (options.top_netlist, options.top_spef) if not Path(path).is_file()]
    else:
        clocks = "propagated"
        if not Path(options.top[0]).is_file():
            problems.append(f"the top has no routed netlist ({options.top[0]} is missing)")
        else:
            try:
                top = files(*options.top)
            except Missing as problem:
                problems.append(f"top: {problem}")
    try:
        part = files(*options.part)
    except Missing as problem:
        problems.append(f"partition: {problem}")
    if problems:
        not_run("; ".join(problems))
    print(f"partition: {part['netlist']}, " + ", ".join(str(part[corner]) for corner in corners))
    print(f"top: {top['netlist']}, " + ", ".join(str(top[corner]) for corner in corners) + f", {clocks} clocks")

    # One session for each mode and corner
    results = []
    for mode, sdc in options.mode:
        for corner, libs in corners.items():
            spefs = {instance: str(part[corner]) for instance in options.instances}
            for where, instance, spef in options.override:
                if where == corner:
                    spefs[instance] = spef
            environment = dict(os.environ, CEP_LIBS=libs, CEP_TOP_NETLIST=str(top["netlist"]),
                               CEP_PART_NETLIST=str(part["netlist"]), CEP_TOP_SPEF=str(top[corner]),
                               CEP_PART_SPEFS=" ".join(f"{key} {value}" for key, value in spefs.items()),
                               CEP_SDC=sdc, CEP_MODE=mode, CEP_CORNER=corner, CEP_CLOCKS=clocks,
                               CEP_OUT=str(out / f"{mode}_{corner}"),
                               CEP_CLASSES="1" if options.classes else "")
            log = out / f"{mode}_{corner}.log"
            with open(log, "w") as handle:
                status = subprocess.run(shlex.split(options.run) + ["scripts/flat_timing.tcl"], env=environment,
                                        stdout=handle, stderr=subprocess.STDOUT).returncode
            lines = log.read_text().splitlines()
            found = [RESULT.match(line) for line in lines]
            found = [match for match in found if match]
            if status != 0 or len(found) != 1:
                print("\n".join(lines[-15:]))
                not_run(f"the {mode} {corner} session ended with {status} and {len(found)} result lines ({log})")
            if options.classes and not any(line.endswith(" failing_endpoints " + line.split()[-1])
                                           and line.startswith("class ") for line in lines):
                not_run(f"the {mode} {corner} session gave no classes of path ({log})")
            worst = {f"worst_{match.group(3)}": match.group(4) for match in map(ENDPOINT.match, lines) if match}
            for line in lines:
                if line.startswith("flat timing: no parasitics") or line.startswith("class "):
                    print(line)
            values = found[0].groups()
            results.append({"mode": mode, "corner": corner,
                            "setup": float(values[2]), "setup_tns": float(values[3]),
                            "hold": float(values[4]), "hold_tns": float(values[5]),
                            "unannotated": int(values[6]), "partial": int(values[7]),
                            "partitions": int(values[9]), **worst})

    # Verdict
    print(f"{'mode':<7}{'corner':<7}{'setup WNS':>10}{'TNS':>12}{'hold WNS':>10}{'TNS':>12}")
    for row in results:
        print(f"{row['mode']:<7}{row['corner']:<7}{row['setup']:>10.3f}{row['setup_tns']:>12.3f}"
              f"{row['hold']:>10.3f}{row['hold_tns']:>12.3f}")
        print(f"{'':<14}worst setup at {row.get('worst_setup', '-')}, worst hold at {row.get('worst_hold', '-')}")
    misses = []
    for row in results:
        where = f"{row['mode']} {row['corner']}"
        if row["partitions"] != len(options.instances):
            misses.append(f"{row['partitions']} partitions in {where}")
        if row["unannotated"] or row["partial"]:
            misses.append(f"{row['unannotated']} drivers without parasitics and {row['partial']} with part of "
                          f"them in {where}")
    setup = min(results, key=lambda row: row["setup"])
    hold = min(results, key=lambda row: row["hold"])
    figure = (f"setup WNS {setup['setup']:+.3f} ns ({setup['mode']} {setup['corner']}), TNS "
              f"{sum(row['setup_tns'] for row in results):.3f} ns; hold WNS {hold['hold']:+.3f} ns "
              f"({hold['mode']} {hold['corner']}), TNS {sum(row['hold_tns'] for row in results):.3f} ns")
    if clocks == "ideal":
        figure += "; placed top on ideal clocks"
    if misses or setup["setup"] < 0 or hold["hold"] < 0:
        print(f"FLAT TIMING FAIL: {'; '.join([figure] + misses)}")
        sys.exit(1)
    print(f"FLAT TIMING PASS: {figure}")

if __name__ == "__main__":
    main()
