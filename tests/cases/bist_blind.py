#!/usr/bin/env python3
# Netlist whose memory BIST misses one SRAM bit

import argparse
import re
import sys


def read_out_nets(lines, macro):
    """Line numbers and nets of the rd_out bits of the macro instance, bit 31 first."""
    start = next((n for n, line in enumerate(lines) if f"{macro}.u_sram.u_ram" in line and "fakeram" in line), None)
    if start is None:
        sys.exit(f"no SRAM instance {macro}")
    nets = []
    number = start
    while not lines[number].lstrip().startswith(".rd_out("):
        number += 1
    while True:
        text = lines[number].split(".rd_out(")[-1]
        for net in re.findall(r"(\\\S+ |[\w$\[\]]+)\s*[,}]", text):
            nets.append((number, net.strip()))
        if "}" in text:
            break
        number += 1
    if len(nets) != 32:
        sys.exit(f"{macro}: rd_out has {len(nets)} nets, not 32")
    return start, nets


def main():
    parser = argparse.ArgumentParser(description="Feed one read data bit of an SRAM from its neighbour")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--macro", default="g_bank[2].u_bank.g_sram[1]")
    parser.add_argument("--neighbour", default="g_bank[2].u_bank.g_sram[0]")
    parser.add_argument("--bit", type=int, default=17)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        lines = source.readlines()
    start, nets = read_out_nets(lines, arguments.macro)
    _, neighbour = read_out_nets(lines, arguments.neighbour)
    number, net = nets[31 - arguments.bit]
    source_net = neighbour[31 - arguments.bit][1]

    # Leave the macro's pin open and drive its loads from the neighbour's pin. In
    # BIST both macros read the same word, so a good memory still passes.
    lines[number] = lines[number].replace(net, "bist_blind_open", 1)
    lines.insert(start, f" wire bist_blind_open;\n assign {net} = {source_net} ;\n")
    print(f"Blind: {arguments.macro} rd_out[{arguments.bit}] ({net}) now driven by {source_net}")

    with open(arguments.output, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
