#!/usr/bin/env python3
"""Write a Verilog wrapper that places a level's timing view alone, with the level's own ports.

usage: handoff_wrapper.py NETLIST MODULE OUT   (writes module MODULE_view)
"""
import re
import sys


def main():
    netlist_path, module, out_path = sys.argv[1:4]
    text = open(netlist_path).read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        sys.exit(f"handoff_wrapper: no module {module} in {netlist_path}")
    ports = [port.strip() for port in match.group(1).split(",") if port.strip()]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", match.group(2), re.M)
    declared = {name for _, _, name in declarations}
    missing = [port for port in ports if port not in declared]
    if missing or not ports:
        sys.exit(f"handoff_wrapper: ports without a direction in {netlist_path}: {missing[:5]}")

    lines = [f"// Timing view of {module} alone, written by scripts/handoff_wrapper.py",
             f"module {module}_view ({', '.join(ports)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    lines += [f"  {module} u_view (\n    {connections});", "endmodule", ""]
    open(out_path, "w").write("\n".join(lines))
    print(f"handoff_wrapper: {out_path}: {len(ports)} ports")


if __name__ == "__main__":
    main()
