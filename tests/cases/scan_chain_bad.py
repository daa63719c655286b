#!/usr/bin/env python3
# Damaged scan chains for the scan shift simulation

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\(")
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan link cut or two scan flops swapped")
    parser.add_argument("damage", choices=["cut", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=None, help="scan flop to damage, in file order (default the middle)")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        lines = source.readlines()

    # Find each scan flop's SI connection
    flops = []
    name = None
    for number, line in enumerate(lines):
        found = SCAN_FLOP.match(line)
        if found:
            name = found.group(1)
        found = SCAN_INPUT.search(line)
        if found and name is not None:
            flops.append((name, number, found.group(1).strip()))
            name = None
    if len(flops) < 2:
        sys.exit(f"{arguments.netlist}: fewer than two scan flops")
    index = len(flops) // 2 if arguments.index is None else arguments.index
    name, number, net = flops[index]

    # Tie one SI low, so the chain loses everything before it
    if arguments.damage == "cut":
        lines[number] = lines[number].replace(f".SI({net})", ".SI(1'b0)")
        print(f"Cut: {name} SI from {net} to 1'b0")

    # Exchange the SI nets of two flops, a quarter of the file apart
    else:
        other, other_number, other_net = flops[(index + len(flops) // 4) % len(flops)]
        lines[number] = lines[number].replace(f".SI({net})", f".SI({other_net})")
        lines[other_number] = lines[other_number].replace(f".SI({other_net})", f".SI({net})")
        print(f"Swap: {name} SI {net} <-> {other} SI {other_net}")

    with open(arguments.output, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
