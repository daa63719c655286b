#!/bin/bash
# Hand-off views of one level

set -euo pipefail

usage="usage: flow/lib/handoff.sh LEVEL BUILD_DIR OUT_DIR THREADS"
[ $# -eq 4 ] || { echo "$usage" >&2; exit 2; }
level=$1
build=$2
out=$3
threads=$4
logs=$(dirname "$out")/logs
list=$out/views.tsv
corners="SS TT FF"
modes=$(echo "source flow/$level/setup.tcl; puts \$modes" | tclsh)

# Check the final database and its files
for file in "$build"/6_final.{odb,v,spef,gds}; do
  [ -f "$file" ] || { echo "handoff: missing $file, run make final LEVEL=$level first"; exit 1; }
done
mkdir -p "$out" "$logs"
rm -f "$list" "$list.new"

# Run one tool session with its log, and print its own lines
run() {
  local name=$1
  shift
  local log=$logs/${level}_$name.log
  local start
  start=$(date +%s)
  echo "== handoff $level: $name"
  if ! env LEVEL="$level" BUILD_DIR="$build" "$@" > "$log" 2>&1; then
    grep -v '^\[WARNING' "$log" | tail -15
    echo "handoff: $level $name failed, see $log"
    exit 1
  fi
  grep -h '^Abstract:\|^Handoff\|^bumps:' "$log" || true
  echo "$name $(( $(date +%s) - start )) s" | tee "$logs/${level}_$name.time"
}

# Write each corner's views in a session of its own, as the level's
# abstract stage does, with the SS session also writing the LEF, and then
# the corner's early view from its late view in a session of its own
for corner in $corners; do
  run "views_$corner" CORNER="$corner" ABSTRACT_SOURCE=6_final ABSTRACT_DIR="$out" \
    openroad -no_init -no_splash -threads "$threads" -exit flow/lib/abstract.tcl
  run "views_${corner}_early" CORNER="$corner" VIEW_SIDE=early ABSTRACT_SOURCE=6_final ABSTRACT_DIR="$out" \
    openroad -no_init -no_splash -threads "$threads" -exit flow/lib/abstract.tcl
  printf "liberty\t%s\t%s\n" "$corner" "${level}_$corner.lib" >> "$list.new"
  printf "liberty, early\t%s\t%s\n" "$corner" "${level}_${corner}_early.lib" >> "$list.new"
  printf "insertion\t%s\t%s\n" "$corner" "${level}_${corner}_insertion.txt" >> "$list.new"
done
printf "lef\tall\t%s\n" "$level.lef" >> "$list.new"

# Write each mode's SDC flat and read it back
for mode in $modes; do
  run "sdc_$mode" MODE="$mode" SDC_OUT="$out/${level}_$mode.sdc" \
    openroad -no_init -no_splash -threads "$threads" -exit flow/lib/handoff_sdc.tcl
  run "sdc_${mode}_read_back" MODE="$mode" SDC_OUT="$out/${level}_$mode.sdc" \
    SDC_AGAIN="$out/${level}_$mode.sdc.again" \
    openroad -no_init -no_splash -threads "$threads" -exit flow/lib/handoff_sdc_check.tcl
  rm -f "$out/${level}_$mode.sdc.again"
  printf "sdc\t%s\t%s\n" "$mode" "${level}_$mode.sdc" >> "$list.new"
done

# Copy the final database, netlist, parasitics and layout. The kit's
# extraction rules hold one process corner, so one SPEF serves every corner.
echo "== handoff $level: final files"
cp "$build/6_final.odb" "$out/$level.odb"
cp "$build/6_final.v" "$out/$level.v"
cp "$build/6_final.spef" "$out/$level.spef"
cp "$build/6_final.gds" "$out/$level.gds"
printf "database\tall\t%s\n" "$level.odb" >> "$list.new"
printf "netlist\tall\t%s\n" "$level.v" >> "$list.new"
printf "spef\tall (one extraction corner)\t%s\n" "$level.spef" >> "$list.new"
printf "gds\tall\t%s\n" "$level.gds" >> "$list.new"

mv "$list.new" "$list"
echo "handoff: $level, $(wc -l < "$list") files in $out"
