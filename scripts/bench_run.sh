#!/bin/bash
# Top-level bench with added checks or substituted RTL

set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/bench_run.sh --out DIR [--extra FILE]... [--replace RTL_FILE=SUBSTITUTE]... [--expect-fail TEXT] [--gate-rules N] [--test-mode-changes] (--design-runs | TEST...)"
out=""
extras=()
expected=""
gate_rules=0
test_mode_changes=0
tests=()
declare -A replacement=()
declare -A replaced=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out="$2"; shift 2 ;;
    --extra) extras+=("$2"); shift 2 ;;
    --replace) replacement["${2%%=*}"]="${2#*=}"; shift 2 ;;
    --expect-fail) expected="$2"; shift 2 ;;
    --gate-rules) gate_rules="$2"; shift 2 ;;
    --test-mode-changes) test_mode_changes=1; shift ;;
    --design-runs)
      mapfile -t tests < <(python3 -c 'import json; print("\n".join(json.load(open("designs/lds_top.json"))["bench"]["plusargs"]))')
      shift ;;
    --*) echo "$usage"; exit 2 ;;
    *) tests+=("$1"); shift ;;
  esac
done
[ -n "$out" ] && [ ${#tests[@]} -gt 0 ] || { echo "$usage"; exit 2; }

# List the RTL of the top with any substitutes, then the models and the bench
design=designs/lds_top.json
files=(scripts/scan_shift/clock_gate_cells.sv scripts/bist_netlist/fakeram7_256x32.sv)
for file in $(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design"); do
  if [ -n "${replacement[$file]:-}" ]; then
    echo "bench: $file replaced by ${replacement[$file]}"
    replaced["$file"]=1
    file="${replacement[$file]}"
  fi
  files+=("$file")
done
for original in "${!replacement[@]}"; do
  if [ -z "${replaced[$original]:-}" ]; then
    echo "bench: $original is not a source of lds_top"
    exit 1
  fi
done
files+=("${extras[@]}")
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "bench: missing $file"; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/test=*.log

# Build on one thread
echo "bench: building with $(verilator --version)"
if ! verilator --binary --timing --timescale 1ns/1ps --top-module lds_tb --Mdir "$out/obj" -o bench \
    -j 1 --build-jobs 1 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
    "${files[@]}" >"$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "bench: build failed, see $out/build.log"
  exit 1
fi

# Run each test and keep its verdict
failed=0
matched=0
for test in "${tests[@]}"; do
  name="${test//+/}"
  log="$out/${name//[^A-Za-z0-9_=]/_}.log"
  status=0
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 $test +period_ns=1.176 >"$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|%Error\|CLOCK GATE FAIL\|TEST MODE FAIL" "$log"; then
    echo "bench: $test passed"
  else
    echo "bench: $test failed, see $log"
    grep -E "ERROR|FAIL|%Error" "$log" | head -n 10 || true
    failed=1
    if [ -n "$expected" ] && grep -q -- "$expected" "$log"; then
      matched=1
    fi
  fi
done

# Sum the clock gate rules over the runs: each must have judged closed cycles
if [ "$gate_rules" -gt 0 ]; then
  cat "$out"/*.log | grep "^CLOCK GATES " | sed 's/^CLOCK GATES //' | awk -F': ' -v rules="$gate_rules" '
    { split($2, n, /[ ,]+/); closed[$1] += n[1]; open[$1] += n[3]; failed[$1] += n[5] }
    END {
      count = 0; bad = 0
      for (rule in closed) {
        count++
        printf "bench: clock gates, %s: %d closed, %d open, %d failed\n", rule, closed[rule], open[rule], failed[rule]
        if (closed[rule] == 0 || failed[rule] > 0) bad = 1
      }
      if (count != rules) { printf "bench: %d clock gate rules reported, expected %d\n", count, rules; bad = 1 }
      exit bad
    }' || failed=1
fi

# Sum the partition test_mode check over the runs: it must have seen changes
if [ "$test_mode_changes" -eq 1 ]; then
  cat "$out"/*.log | grep "^TEST MODE: " | awk '
    { runs++; changes += $3; judged += $5; failed += $8 }
    END {
      printf "bench: partition test_mode, %d runs, %d changes, %d cycles judged, %d failed\n", runs, changes, judged, failed
      exit (runs == 0 || changes == 0 || failed > 0)
    }' || failed=1
fi

# A damaged input passes only by failing with the text that it names
if [ -n "$expected" ]; then
  if [ "$matched" -eq 1 ]; then
    echo "bench: failed with '$expected', as expected"
    exit 0
  fi
  echo "bench: did not fail with '$expected'"
  exit 1
fi
exit "$failed"
