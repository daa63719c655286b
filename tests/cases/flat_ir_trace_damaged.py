#!/usr/bin/env python3
# Workload trace with nets of one scope removed

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)")
NET = re.compile(r"^\s*\(\S+ \(T0 \d+\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a SAIF without some of one scope's own nets")
    parser.add_argument("damage", choices=["tenth", "scope"],
                        help="tenth: every tenth net of the scope; scope: all its nets and inner scopes")
    parser.add_argument("scope", help="scope path, such as lds_tb/dut")
    parser.add_argument("saif")
    parser.add_argument("out")
    arguments = parser.parse_args()

    # Follow the scope path by indentation, which the trace writer keeps one space a level
    path = []
    seen = 0
    removed = 0
    skipping = None
    with open(arguments.saif) as source, open(arguments.out, "w") as out:
        for line in source:
            indent = len(line) - len(line.lstrip(" "))
            match = INSTANCE.match(line)
            if match:
                path = path[:indent - 1] + [match.group(1)]
            if skipping is not None:
                if indent == skipping and line.strip() == ")":
                    skipping = None
                removed += NET.match(line) is not None
                continue
            if "/".join(path) == arguments.scope:
                if match and arguments.damage == "scope":
                    skipping = indent
                    continue
                if NET.match(line):
                    seen += 1
                    if arguments.damage == "tenth" and seen % 10 == 1:
                        removed += 1
                        continue
            out.write(line)
    if not removed:
        sys.exit(f"flat_ir_trace_damaged: no net of {arguments.scope} in {arguments.saif}")
    print(f"flat_ir_trace_damaged: {removed} nets of {arguments.scope} removed, written to {arguments.out}")


if __name__ == "__main__":
    main()
