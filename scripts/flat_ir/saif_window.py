#!/usr/bin/env python3
"""SAIF of a time window"""

import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)")
DURATION = re.compile(r"^\(DURATION (\d+)\)")


def read_counts(path):
    """Return the duration and a map from each net's path to its counts."""
    duration = None
    counts = {}
    scope = []
    depth = []
    level = 0
    with open(path) as saif:
        for line in saif:
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
            match = INSTANCE.match(line)
            if match:
                scope.append(match.group(1))
                depth.append(level)
            match = NET.match(line)
            if match:
                counts["/".join(scope + [match.group(2)])] = [int(value) for value in match.groups()[2:]]
            level += line.count("(") - line.count(")")
            while depth and level <= depth[-1]:
                scope.pop()
                depth.pop()
    if duration is None:
        sys.exit(f"saif_window: {path} has no DURATION")
    return duration, counts


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: saif_window.py START.saif STOP.saif OUT.saif TOP_INSTANCE")
    start_path, stop_path, out_path, top = sys.argv[1:]
    start_duration, start_counts = read_counts(start_path)
    stop_duration, _ = read_counts(stop_path)
    window = stop_duration - start_duration
    if window <= 0:
        sys.exit(f"saif_window: {stop_path} ends before {start_path}")

    # Subtract the start run's counts from the stop run's, net by net. Keep only the bench's
    # top instance, because the timer reads one top instance and a package comes first.
    nets = 0
    skipping = None
    scope = []
    depth = []
    level = 0
    with open(stop_path) as saif, open(out_path, "w") as out:
        for line in saif:
            if DURATION.match(line):
                line = f"(DURATION {window})\n"
            match = INSTANCE.match(line)
            if match:
                scope.append(match.group(1))
                depth.append(level)
                if len(scope) == 1 and match.group(1) != top:
                    skipping = level
            match = NET.match(line)
            if match and skipping is None:
                key = "/".join(scope + [match.group(2)])
                if key not in start_counts:
                    sys.exit(f"saif_window: {key} is missing from {start_path}")
                values = [int(value) for value in match.groups()[2:]]
                delta = [now - before for now, before in zip(values, start_counts[key])]
                if min(delta) < 0 or delta[0] + delta[1] + delta[2] + delta[3] != window:
                    sys.exit(f"saif_window: {key} has inconsistent counts")
                line = "{}({} (T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}))\n".format(
                    match.group(1), match.group(2), *delta)
                nets += 1
            level += line.count("(") - line.count(")")
            while depth and level <= depth[-1]:
                scope.pop()
                depth.pop()
            if skipping is None:
                out.write(line)
            elif level <= skipping:
                skipping = None
    if not nets:
        sys.exit(f"saif_window: no net of {top} in {stop_path}")
    print(f"saif_window: {nets} nets over {window} time units written to {out_path}")


if __name__ == "__main__":
    main()
