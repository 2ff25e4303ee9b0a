#!/usr/bin/env python3
"""Copy an RTL file with a sign-off mutant written in at the line that names it."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--edit", nargs=3, action="append", default=[], metavar=("LINE", "OLD", "NEW"),
                        help="replace the statement OLD on line LINE by NEW (empty to delete it)")
    parser.add_argument("--append", action="append", default=[],
                        help="a statement put in before the last endmodule")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    # A mutant is named by its line, as the sign-off report gives it. Stop when the line holds
    # another statement, or the copy would test other logic.
    for number, old, new in args.edit:
        index = int(number) - 1
        if index >= len(lines) or lines[index].strip() != old:
            print(f"mutant source: line {number} of {args.source} is not '{old}'", file=sys.stderr)
            return 1
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + new if new else ""

    if args.append:
        ends = [k for k, line in enumerate(lines) if line.strip() == "endmodule"]
        if not ends:
            print(f"mutant source: no endmodule in {args.source}", file=sys.stderr)
            return 1
        added = ["  " + statement for statement in args.append]
        lines[ends[-1]:ends[-1]] = added + [""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"mutant source: {args.out} is {args.source} with {len(args.edit)} edits and {len(args.append)} "
          f"added statements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
