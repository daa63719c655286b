#!/usr/bin/env python3
# Memory BIST on a netlist, against planted SRAM faults

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan_shift"))
import gate_sim
from gate_sim import CannotRun, say

HERE = os.path.dirname(os.path.abspath(__file__))
RESULT = re.compile(r"^BIST RESULT done (\d) fail (\d) partitions ([0-9a-f]{2}) cycles (\d+) errors (\d+)$")

# Faults that March C- detects, each in one macro: (name, partition at the top, macro, plusargs)
FAULTS = [
    ("stuck-at 0", 5, "g_bank[2].u_bank.g_sram[1]",
     "stuck", {"stuck_word": 200, "stuck_bit": 17, "stuck_value": 0}),
    ("stuck-at 1", 0, "g_bank[0].u_bank.g_sram[0]",
     "stuck", {"stuck_word": 3, "stuck_bit": 30, "stuck_value": 1}),
    ("coupling, rising aggressor below victim", 3, "g_bank[1].u_bank.g_sram[0]",
     "coupling", {"aggressor_word": 10, "aggressor_bit": 5, "coupling_rise": 1,
                  "victim_word": 11, "victim_bit": 9, "victim_value": 1}),
    ("coupling, falling aggressor above victim", 6, "g_bank[3].u_bank.g_sram[1]",
     "coupling", {"aggressor_word": 250, "aggressor_bit": 31, "coupling_rise": 0,
                  "victim_word": 100, "victim_bit": 0, "victim_value": 0}),
    ("address, word 128 reaches word 0", 7, "g_bank[1].u_bank.g_sram[1]",
     "alias", {"alias_word": 128, "alias_target": 0}),
]


def cases(level):
    """The good memory first, then each fault with the failing partitions it must give."""
    runs = [("good memory", [], "00", 0)]
    for name, partition, macro, kind, values in FAULTS:
        instance = macro if level == "lds_partition" else f"u_partition_{partition}.{macro}"
        failing = "01" if level == "lds_partition" else f"{1 << partition:02x}"
        plusargs = [f"+{kind}_sram={instance}"] + [f"+{key}={value}" for key, value in values.items()]
        runs.append((f"{name} in {instance}", plusargs, failing, 1))
    return runs


def main():
    parser = argparse.ArgumentParser(description="Run March C- on a netlist with a good and with faulty SRAMs")
    parser.add_argument("--level", required=True, choices=["lds_partition", "lds_top"])
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--partition-netlist", help="partition netlist, for lds_top")
    parser.add_argument("--out", default=None, help="work folder (default build/bist_netlist/LEVEL)")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulation")
    arguments = parser.parse_args()

    work = arguments.out or f"build/bist_netlist/{arguments.level}"
    os.makedirs(work, exist_ok=True)
    work = os.path.abspath(work)

    # Build once, then run the good memory and every fault
    results = []
    try:
        netlists = [arguments.netlist]
        defines = []
        if arguments.level == "lds_top":
            if not arguments.partition_netlist:
                raise CannotRun("lds_top needs --partition-netlist")
            netlists.append(arguments.partition_netlist)
            defines.append("LDS_TOP")
        say(f"BIST: {arguments.level}, netlist {' + '.join(netlists)}")
        models, counts = gate_sim.write_cell_models(work, netlists, arguments.level)
        macros = counts.get("fakeram7_256x32", 0)
        say(f"Netlist: {macros} SRAM macros")
        if macros == 0:
            raise CannotRun("the netlist has no fakeram7_256x32 macro")
        binary = gate_sim.build(work, "bist_netlist_tb", models + netlists + [os.path.join(HERE, "bist_netlist_tb.sv")],
                                {}, defines)
        for number, (name, plusargs, failing, planted) in enumerate(cases(arguments.level)):
            say(f"Case {number}: {name}")
            lines = gate_sim.simulate(work, binary, plusargs, arguments.timeout, name=f"case{number}")
            results.append((name, lines, failing, planted))
    except CannotRun as problem:
        gate_sim.fail_exit(f"BIST FAIL: cannot run: {problem}")

    # Judge each run by its result line
    faults = []
    say(f"{'done':>4} {'fail':>4} {'failing':>7} {'expected':>8}  {'result':<14} case")
    for name, lines, failing, planted in results:
        found = [RESULT.match(line) for line in lines if line.startswith("BIST RESULT")]
        sites = sum(line.startswith("SRAM FAULT") for line in lines)
        errors = [line for line in lines if line.startswith("BIST ERROR")]
        if len(found) != 1 or found[0] is None:
            gate_sim.fail_exit(f"BIST FAIL: cannot run: no result line from the bench in case {name}")
        if sites != planted:
            gate_sim.fail_exit(f"BIST FAIL: cannot run: case {name} planted {sites} faults, not {planted}")
        done, fail, partitions, _, count = found[0].groups()
        result = "pass"
        if errors or count != "0":
            result = errors[0] if errors else f"{count} bench errors"
        elif planted and partitions == "00":
            result = "fault missed"
        elif partitions != failing or fail != str(planted):
            result = f"failing partitions {partitions}, expected {failing}"
        say(f"{done:>4} {fail:>4} {partitions:>7} {failing:>8}  {result:<14} {name}")
        if result != "pass":
            faults.append(f"{name}: {result}")

    if faults:
        for fault in faults:
            say(f"  {fault}")
        say("BIST FAIL")
        sys.exit(1)
    say(f"BIST PASS: good memory passes and all {len(results) - 1} planted faults are found")


if __name__ == "__main__":
    # Report a crash as a run that could not be judged, never as a verdict
    try:
        main()
    except Exception as problem:
        gate_sim.fail_exit(f"BIST FAIL: cannot run: {type(problem).__name__}: {problem}")
