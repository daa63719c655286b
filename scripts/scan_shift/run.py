#!/usr/bin/env python3
# Scan shift through every chain of a netlist

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim
from gate_sim import CannotRun, say

PARTITIONS = 8
PARTITION_CHAINS = 4
TOP_CHAINS = 48
SCAN_FAMILY = re.compile(r"^SDF")
SCAN_INSTANCE = re.compile(r"^\s*SDF\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")

# Flops that decide the SRAM enables in a capture cycle, by level and in the
# bench's order: the test access controller's granted, the partitions' reset,
# and each partition's BIST active
GRANTED = re.compile(r"^\\?(u_test_ctrl\.)?(sram_hold|mode_granted)_reg$")
PARTITION_RESET = re.compile(r"^\\?(u_reset_ctrl\.)?partition_reset_reg$")
BIST_ACTIVE = re.compile(r"^\\?(u_mbist\.)?(bist_)?active_reg$")

# SRAM accesses at the capture edge, by case: (macros, partitions), or None
# where the outcome follows the pattern's bank state and is only reported
CAPTURES = {
    "lds_top": {
        "granted": (0, 0x00),
        "granted_bist_2": (8, 0x04),
        "not_granted": None,
        "partition_reset_bist": (0, 0x00),
    },
    "lds_partition": {
        "test_mode": (0, 0x00),
        "test_mode_bist": (8, 0x01),
        "no_test_mode": None,
        "reset_bist": (0, 0x00),
    },
}


def read_json(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} does not exist")
    with open(path) as source:
        return json.load(source)


def partition_lengths(settings):
    scan = read_json(settings).get("scan", {})
    lengths = scan.get("lengths")
    if not lengths or len(lengths) != PARTITION_CHAINS:
        raise CannotRun(f"{settings} gives no {PARTITION_CHAINS} scan chain lengths")

    # Reject the planned lengths that the floorplan stage writes
    if scan.get("stitched") is not True:
        raise CannotRun(f"{settings} records chains that are not stitched yet")
    return lengths


def expected_lengths(arguments):
    """Chain lengths as the flow recorded them, by scan port."""
    lengths = partition_lengths(arguments.partition_settings)
    if arguments.level == "lds_partition":
        return dict(enumerate(lengths))
    expected = {4 * p + c: lengths[c] for p in range(PARTITIONS) for c in range(PARTITION_CHAINS)}
    for record in read_json(arguments.top_chains):
        expected[int(record["port"])] = int(record["length"])
    if sorted(expected) != list(range(TOP_CHAINS)):
        raise CannotRun(f"{arguments.top_chains} does not cover ports 32 to 47")
    return expected


def scan_instances(path, module):
    """Names of the scan flops defined in one module of a netlist."""
    names = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = found.group(1)
                continue
            found = SCAN_INSTANCE.match(line)
            if found and current == module:
                names.append(found.group(1))
    return names


def one_flop(names, pattern, what, path):
    found = [name for name in names if pattern.match(name)]
    if len(found) != 1:
        raise CannotRun(f"{path}: {len(found)} scan flops match {what}, expected 1")
    name = found[0]
    return name + " " if name.startswith("\\") else name


def write_targets(work, arguments):
    """The bench's scan_targets module, which reads each target flop's QN."""
    partition_path = arguments.netlist if arguments.level == "lds_partition" else arguments.partition_netlist
    active = one_flop(scan_instances(partition_path, "lds_partition"), BIST_ACTIVE, "the BIST active flop",
                      partition_path)
    if arguments.level == "lds_partition":
        paths = [f"scan_shift_tb.dut.{active}"]
    else:
        top = scan_instances(arguments.netlist, "lds_top")
        paths = [f"scan_shift_tb.dut.{one_flop(top, GRANTED, 'granted', arguments.netlist)}",
                 f"scan_shift_tb.dut.{one_flop(top, PARTITION_RESET, 'the partition reset', arguments.netlist)}"]
        paths += [f"scan_shift_tb.dut.u_partition_{p}.{active}" for p in range(PARTITIONS)]
    path = os.path.join(work, "scan_targets.sv")
    with open(path + ".new", "w") as out:
        out.write(f"module scan_targets (\n  output logic [{len(paths) - 1}:0] qn\n);\n\n")
        for index, flop in enumerate(paths):
            out.write(f"  assign qn[{index}] = {flop}.QN;\n")
        out.write("\nendmodule\n")
    gate_sim.replace_if_changed(path + ".new", path)
    say("Targets: " + ", ".join(p.replace("scan_shift_tb.dut.", "").strip() for p in paths))
    return path, len(paths)


def judge_sram(level, lines, faults):
    """SRAM accesses in shift and at each capture edge."""
    shift = None
    captured = {}
    for line in lines:
        found = re.match(r"^SRAM shift accesses (\d+) writes (\d+)$", line)
        if found:
            shift = (int(found.group(1)), int(found.group(2)))
        found = re.match(r"^TARGET (\d+) found (\d+) times", line)
        if found:
            faults.append(f"target flop {found.group(1)} is found {found.group(2)} times in the chains, expected once")
        found = re.match(r"^CAPTURE (\w+) cannot load target (\d+)$", line)
        if found:
            raise CannotRun(f"capture {found.group(1)}: the pattern did not load target {found.group(2)}")
        found = re.match(r"^CAPTURE (\w+) targets (\w+) test_mode (\d) reset (\d) accesses (\d+) writes (\d+) "
                         r"macros (\d+) partitions ([0-9a-f]+)$", line)
        if found:
            captured[found.group(1)] = (int(found.group(7)), int(found.group(8), 16), int(found.group(5)),
                                        int(found.group(6)))
    if shift is None:
        raise CannotRun("the bench gave no SRAM count for shift")
    say(f"SRAM in shift: {shift[0]} accesses, {shift[1]} writes")
    if shift[0]:
        faults.append(f"{shift[0]} SRAM accesses ({shift[1]} writes) while test_scan_enable was high")
    if faults:
        return
    for name, expected in CAPTURES[level].items():
        if name not in captured:
            raise CannotRun(f"the bench gave no result for capture {name}")
        macros, partitions, accesses, writes = captured[name]
        if expected is None:
            result = "shown, not judged"
        elif (macros, partitions) == expected:
            result = "pass"
        else:
            result = f"expected {expected[0]} macros in partitions {expected[1]:02x}"
            faults.append(f"capture {name}: {macros} macros in partitions {partitions:02x}, {result}")
        say(f"SRAM at capture {name}: {macros} macros in partitions {partitions:02x}, {writes} of "
            f"{accesses} accesses writes, {result}")


def main():
    parser = argparse.ArgumentParser(description="Shift a random stream through every scan chain of a netlist")
    parser.add_argument("--level", required=True, choices=["lds_partition", "lds_top"])
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--partition-netlist", help="partition netlist, for lds_top")
    parser.add_argument("--partition-settings", default="build/lds_partition/settings.json",
                        help="the partition flow's settings.json with its chain lengths")
    parser.add_argument("--top-chains", default="build/lds_top/scan_chains.json",
                        help="the top flow's record of its own chains")
    parser.add_argument("--out", default=None, help="work folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    arguments = parser.parse_args()

    work = arguments.out or f"build/scan_shift/{arguments.level}"
    os.makedirs(work, exist_ok=True)
    work = os.path.abspath(work)

    try:
        # Read the expected chains and the netlists
        expected = expected_lengths(arguments)
        netlists = [arguments.netlist]
        defines = []
        if arguments.level == "lds_top":
            if not arguments.partition_netlist:
                raise CannotRun("lds_top needs --partition-netlist")
            netlists.append(arguments.partition_netlist)
            defines.append("LDS_TOP")
        say(f"Scan shift: {arguments.level}, netlist {' + '.join(netlists)}")
        models, counts = gate_sim.write_cell_models(work, netlists, arguments.level)
        scan_flops = sum(n for master, n in counts.items() if SCAN_FAMILY.match(master))
        other_flops = sum(n for master, n in counts.items() if re.match(r"^(DFF|DHL|DLL)", master))
        say(f"Netlist: {scan_flops} scan flops, {other_flops} other flops and latches")

        # Build and shift a stream twice as long as the longest chain
        targets, target_count = write_targets(work, arguments)
        stream = 2 * max(expected.values()) + 128
        binary = gate_sim.build(work, "scan_shift_tb",
                                models + netlists + [targets, os.path.join(gate_sim.HERE, "scan_shift_tb.sv")],
                                {"CHAINS": len(expected), "STREAM": stream, "TARGETS": target_count}, defines)
        lines = gate_sim.simulate(work, binary, [], arguments.timeout)
    except CannotRun as problem:
        gate_sim.fail_exit(f"SCAN SHIFT FAIL: cannot run: {problem}")

    # Compare each chain with the flow's record
    measured = {}
    for line in lines:
        found = re.match(r"^CHAIN (\d+) (.*)$", line)
        if found:
            measured[int(found.group(1))] = found.group(2)
    faults = []
    total = 0
    say(f"{'port':>4} {'expected':>8} {'measured':>8} {'inverted':>8}  result")
    for port in sorted(expected):
        length = expected[port]
        text = measured.get(port)
        found = re.match(r"^length (\d+) inverted ([01])$", text or "")
        if not found:
            result = text or "no result"
            say(f"{port:>4} {length:>8} {'-':>8} {'-':>8}  {result}")
            faults.append(f"chain {port}: {result}")
            continue
        delay, inverted = int(found.group(1)), int(found.group(2))
        total += delay
        result = "pass"
        if delay != length:
            result = f"length {delay}, expected {length}"
        elif inverted != length % 2:
            result = f"inversion {inverted}, expected {length % 2} for {length} inverting flops"
        say(f"{port:>4} {length:>8} {delay:>8} {inverted:>8}  {result}")
        if result != "pass":
            faults.append(f"chain {port}: {result}")
    unparsed = sorted(set(measured) - set(expected))
    if unparsed:
        faults.append(f"results for unexpected chains {unparsed}")
    if not faults and total != scan_flops:
        faults.append(f"chains hold {total} flops, the netlist has {scan_flops} scan flops")
    if not faults and other_flops:
        faults.append(f"{other_flops} flops or latches are outside the scan chains")

    say(f"Scan shift: {len(expected)} chains, {total} flops measured, {scan_flops} scan flops in the netlist")
    if not faults:
        try:
            judge_sram(arguments.level, lines, faults)
        except CannotRun as problem:
            gate_sim.fail_exit(f"SCAN SHIFT FAIL: cannot run: {problem}")
    if faults:
        for fault in faults:
            say(f"  {fault}")
        say("SCAN SHIFT FAIL")
        sys.exit(1)
    say("SCAN SHIFT PASS")


if __name__ == "__main__":
    # Report a crash as a run that could not be judged, never as a verdict
    try:
        main()
    except Exception as problem:
        gate_sim.fail_exit(f"SCAN SHIFT FAIL: cannot run: {type(problem).__name__}: {problem}")
