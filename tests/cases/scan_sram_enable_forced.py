#!/usr/bin/env python3
# Partition netlist with one SRAM enabled in every cycle

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the chip enable and clock gate of one SRAM tied high")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--macro", default="g_bank[2].u_bank.g_sram[1].u_sram", help="SRAM wrapper to damage")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        lines = source.readlines()

    # Tie the macro's chip enable and its clock gate's enable high, as an enable stuck on would
    ram = "\\" + arguments.macro + ".u_ram"
    gate = "\\" + arguments.macro + ".u_clock_gate.u_icg"
    tied = []
    current = None
    for number, line in enumerate(lines):
        found = INSTANCE.match(line)
        if found:
            current = found.group(2)
        for instance, pin in ((ram, "ce_in"), (gate, "ENA")):
            if current == instance:
                changed = re.sub(rf"\.{pin}\(([^()]*)\)", f".{pin}(1'b1)", line)
                if changed != line:
                    lines[number] = changed
                    tied.append(f"{instance} {pin}")
        if line.rstrip().endswith(");"):
            current = None
    if len(tied) != 2:
        sys.exit(f"{arguments.netlist}: tied {tied}, expected the chip enable of {ram} and the enable of {gate}")
    print("Tied high: " + ", ".join(tied))

    with open(arguments.output, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
