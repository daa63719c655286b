#!/bin/bash
# Four-state simulation of one level

set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/four_state.sh LEVEL [--out DIR] [--replace RTL_FILE=SUBSTITUTE]... [--expect-fail PORT]"
level="${1:?$usage}"
shift
out="build/four_state/$level"
declare -A replacement=()
declare -A replaced=()
expected=""
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out="$2"; shift 2 ;;
    --replace) replacement["${2%%=*}"]="${2#*=}"; shift 2 ;;
    --expect-fail) expected="$2"; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

design="designs/$level.json"
bench="tb/${level}_four_state_tb.sv"
for file in "$design" "$bench" tb/lds_four_state_cells.sv; do
  [ -f "$file" ] || { echo "four-state: missing $file"; exit 1; }
done
mkdir -p "$out"

# List the level's RTL, with any substitutes
files=()
for file in $(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"); do
  if [ -n "${replacement[$file]:-}" ]; then
    echo "four-state: $file replaced by ${replacement[$file]}"
    replaced["$file"]=1
    file="${replacement[$file]}"
  fi
  [ -f "$file" ] || { echo "four-state: missing $file"; exit 1; }
  files+=("$file")
done
for original in "${!replacement[@]}"; do
  if [ -z "${replaced[$original]:-}" ]; then
    echo "four-state: $original is not a source of $level"
    exit 1
  fi
done

# Compile
# Icarus widens the sensitivity of always_comb blocks that read constant bit selects, and says so with
# 'sorry'. That changes no result of combinational logic, so only that message is let through.
echo "four-state: compiling $level with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions -o "$out/$level.vvp" \
    -s "${level}_four_state_tb" -s lds_four_state_flags \
    tb/lds_four_state_cells.sv "${files[@]}" "$bench" >"$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "four-state: $level does not compile"
  exit 1
fi
if grep -v "sorry: constant selects in always_\* processes are not fully supported" "$out/compile.log"; then
  echo "four-state: unexpected compiler messages, see $out/compile.log"
  exit 1
fi

# Simulate
echo "four-state: simulating $level"
status=0
timeout 900 vvp -n "$out/$level.vvp" >"$out/sim.log" 2>&1 || status=$?
grep -E "^four-state:|FOUR-STATE" "$out/sim.log" || true
if [ "$status" -ne 0 ]; then
  echo "four-state: simulation of $level ended with status $status, see $out/sim.log"
  exit 1
fi

# A bad input passes only by an unknown value on the port that it names
if [ -n "$expected" ]; then
  if grep -q "FOUR-STATE FAIL: $expected is " "$out/sim.log"; then
    echo "four-state: $level failed on $expected, as expected"
    exit 0
  fi
  echo "four-state: $level did not fail on $expected"
  exit 1
fi
if grep -q "FOUR-STATE FAIL" "$out/sim.log"; then
  echo "four-state: $level FAILED"
  exit 1
fi
if [ "$(grep -c '^FOUR-STATE PASS$' "$out/sim.log")" -ne 1 ]; then
  echo "four-state: $level gave no verdict, see $out/sim.log"
  exit 1
fi
echo "four-state: $level passed"
