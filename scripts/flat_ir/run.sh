#!/usr/bin/env bash
# Flat IR drop from the bumps

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 TOP_ODB PARTITION_ODB OUT_DIR" >&2
  exit 2
fi
top_odb=$1
partition_odb=$2
out=$3
top_netlist=${FLAT_IR_TOP_NETLIST:-${top_odb%.odb}.v}
partition_netlist=${FLAT_IR_PARTITION_NETLIST:-${partition_odb%.odb}.v}
partition_lib=${FLAT_IR_PARTITION_LIB:-$(dirname "$partition_odb")/abstract/lds_partition_TT.lib}
top_spef=${FLAT_IR_TOP_SPEF:-}
partition_spef=${FLAT_IR_PARTITION_SPEF:-}
bumps=${FLAT_IR_BUMPS:-$(dirname "$top_odb")/bumps.csv}
threads=${THREADS:-4}
script_dir=$(dirname "$0")
for file in "$top_odb" "$partition_odb" "$top_netlist" "$partition_netlist" "$partition_lib" "$bumps" \
    $top_spef $partition_spef; do
  if [ ! -f "$file" ]; then
    echo "flat_ir: $file is missing" >&2
    exit 1
  fi
done
mkdir -p "$out/sim" "$out/power"

# Rerun a step only when the hash of its inputs differs from that of its last complete run,
# whose stamp is written after it
stale() {
  local stamp=$1
  shift
  sha256sum "$@" > "$stamp.new"
  if cmp -s "$stamp.new" "$stamp"; then
    return 1
  fi
  rm -f "$stamp"
}

# Keep a file's old copy when the new one has the same text
replace_changed() {
  if cmp -s "$1" "$2"; then
    rm "$1"
  else
    mv "$1" "$2"
  fi
}

# Build cell models from the typical Liberty's functions
echo "flat_ir: cell models from the typical Liberty"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for flavour in L SL; do
  for file in AO_${flavour}VT_TT_nldm_211120.lib.gz INVBUF_${flavour}VT_TT_nldm_220122.lib.gz \
    OA_${flavour}VT_TT_nldm_211120.lib.gz SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz SEQ_${flavour}VT_TT_nldm_220123.lib; do
    reads="$reads read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$file;"
  done
done
yosys -q -l "$out/sim/yosys.log" -p "$reads write_verilog -noattr $out/sim/liberty_cells.v"
{
  echo '/* verilator tracing_off */'
  echo '`timescale 1ns/1ps'
  cat "$out/sim/liberty_cells.v" "$script_dir/cell_models.v" "$script_dir/../scan_shift/clock_gate_cells.sv"
} > "$out/sim/models.v.new"
replace_changed "$out/sim/models.v.new" "$out/sim/models.v"

# Take both levels' final netlists, the partition's in all eight places. A routed netlist
# lists its decap, filler and tap cells, which have no pins and no Liberty function: leave
# them out of the simulation (the power step reads every instance from the database).
echo "flat_ir: gate-level bench on $top_netlist and $partition_netlist"
for level in top partition; do
  netlist=${level}_netlist
  grep -Ev '^\s*(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]*\s+\S+\s*\(\);\s*$' "${!netlist}" > "$out/sim/${level}_logic.v.new"
  replace_changed "$out/sim/${level}_logic.v.new" "$out/sim/${level}_logic.v"
done

# Build the bench. Nets are traced, the cells' insides are not, and yosys's names begin
# with an underscore.
sources=("$out/sim/models.v" "$out/sim/top_logic.v" "$out/sim/partition_logic.v" model/lds_ref_pkg.sv tb/lds_tb.sv
  "$script_dir/activity_dump.sv")
verilate=(verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY --trace-saif --trace-underscore -j "$threads" --Mdir "$out/sim/obj" --cc
  --main --exe --prefix Vbench --top-module lds_tb -o bench --x-initial unique --x-assign unique
  --output-groups 4 --output-split-cfuncs 1000 -Imodel -Itb "${sources[@]}")
echo "${verilate[*]}" > "$out/sim/verilate.cmd"
if stale "$out/sim/bench.inputs" "${sources[@]}" "$out/sim/verilate.cmd" || [ ! -x "$out/sim/obj/bench" ]; then
  rm -f "$out/sim/bench.inputs"
  started=$(date +%s)
  rm -rf "$out/sim/obj"
  "${verilate[@]}" > "$out/sim/verilate.log" 2>&1 || { tail -5 "$out/sim/verilate.log" >&2; exit 1; }
  make -s -C "$out/sim/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$out/sim/compile.log" 2>&1 || { tail -5 "$out/sim/compile.log" >&2; exit 1; }
  echo "flat_ir: bench built in $(( $(date +%s) - started )) s"
else
  echo "flat_ir: bench sources unchanged, $out/sim/obj/bench kept"
fi
mv "$out/sim/bench.inputs.new" "$out/sim/bench.inputs"

# Run the whole workload for its result and steady-state marks, then trace to each end of
# the window and keep the difference
bench=("$out/sim/obj/bench" +verilator+seed+1 +test=workload +period_ns=1.176)
if stale "$out/sim/workload.inputs" "$out/sim/obj/bench" "$script_dir/saif_window.py" \
    || [ ! -f "$out/sim/workload.saif" ]; then
  rm -f "$out/sim/workload.inputs"
  echo "flat_ir: workload"
  rm -f "$out/sim/workload.saif"
  "${bench[@]}" > "$out/sim/workload.log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$out/sim/workload.log"; then
    echo "flat_ir: the gate-level workload failed, see $out/sim/workload.log" >&2
    exit 1
  fi
  start_ns=$(awk '$2 == "atomic_lanes_per_cycle_start_ns" {print $3}' "$out/sim/workload.log")
  stop_ns=$(awk '$2 == "atomic_lanes_per_cycle_end_ns" {print $3}' "$out/sim/workload.log")
  for stop in "$start_ns" "$stop_ns"; do
    "${bench[@]}" +saif="$out/sim/to_$stop.saif" +saif_stop_ns="$stop" > "$out/sim/traced_$stop.log" 2>&1
  done
  python3 "$script_dir/saif_window.py" "$out/sim/to_$start_ns.saif" "$out/sim/to_$stop_ns.saif" \
    "$out/sim/workload.saif" lds_tb
  rm "$out/sim/to_$start_ns.saif" "$out/sim/to_$stop_ns.saif"
else
  echo "flat_ir: bench unchanged, $out/sim/workload.saif kept"
fi
mv "$out/sim/workload.inputs.new" "$out/sim/workload.inputs"
start_ns=$(awk '$2 == "atomic_lanes_per_cycle_start_ns" {print $3}' "$out/sim/workload.log")
stop_ns=$(awk '$2 == "atomic_lanes_per_cycle_end_ns" {print $3}' "$out/sim/workload.log")
rate=$(awk '$2 == "atomic_lanes_per_cycle" {print $3}' "$out/sim/workload.log")
echo "flat_ir: $rate atomic lanes a cycle, traced from $start_ns to $stop_ns ns"

# Power of every instance of each level, with each level's SPEF where given
echo "flat_ir: instance power"
scopes=""
for copy in 0 1 2 3 4 5 6 7; do
  scopes="$scopes lds_tb/dut/u_partition_$copy"
done
power_inputs=("$out/sim/workload.saif" "$script_dir/power.tcl")
partition_inputs=("$partition_odb" constraints/lds_partition/func.sdc $partition_spef)
if stale "$out/power/partition.inputs" "${power_inputs[@]}" "${partition_inputs[@]}" \
    || [ ! -f "$out/power/u_partition_7.tsv" ]; then
  if ! POWER_LEVEL=lds_partition POWER_ODB=$partition_odb POWER_SAIF=$out/sim/workload.saif POWER_OUT=$out/power \
      POWER_SCOPES=$scopes POWER_SPEF=$partition_spef \
      openroad -no_init -no_splash -threads "$threads" -exit "$script_dir/power.tcl" > "$out/power/partition.log" 2>&1; then
    grep -E "^(power|POWER)" "$out/power/partition.log"
    tail -3 "$out/power/partition.log" >&2
    exit 1
  fi
else
  echo "flat_ir: partition power inputs unchanged, kept"
fi
mv "$out/power/partition.inputs.new" "$out/power/partition.inputs"
grep "^power:" "$out/power/partition.log"
top_inputs=("$top_odb" constraints/lds_top/func.sdc "$partition_lib" $top_spef)
if stale "$out/power/top.inputs" "${power_inputs[@]}" "${top_inputs[@]}" || [ ! -f "$out/power/top.tsv" ]; then
  if ! POWER_LEVEL=lds_top POWER_ODB=$top_odb POWER_SAIF=$out/sim/workload.saif POWER_OUT=$out/power \
      POWER_SCOPES=lds_tb/dut POWER_NAME=top POWER_MACRO_LIBS=$partition_lib POWER_SPEF=$top_spef \
      openroad -no_init -no_splash -threads "$threads" -exit "$script_dir/power.tcl" > "$out/power/top.log" 2>&1; then
    grep -E "^(power|POWER)" "$out/power/top.log"
    tail -3 "$out/power/top.log" >&2
    exit 1
  fi
else
  echo "flat_ir: top power inputs unchanged, kept"
fi
mv "$out/power/top.inputs.new" "$out/power/top.inputs"
grep "^power:" "$out/power/top.log"

# Partition alone in each placement, fed at its own pins, for its share of the drop
settings="scale ${FLAT_IR_SCALE:-1.25} sram_mw ${FLAT_IR_SRAM_MW:-1.6} limit_pct ${FLAT_IR_LIMIT_PCT:-3.0}\
 bump_size ${FLAT_IR_BUMP_SIZE:-16.0}"
echo "$settings" > "$out/settings.txt.new"
replace_changed "$out/settings.txt.new" "$out/settings.txt"
mkdir -p "$out/share"
tables=("$out"/power/top.tsv "$out"/power/u_partition_?.tsv)
if stale "$out/share/share.inputs" "$top_odb" "$partition_odb" "${tables[@]}" "$out/settings.txt" \
    "$script_dir/partition_share.tcl" || [ ! -f "$out/share/u_partition_7.VSS.voltage.csv" ]; then
  echo "flat_ir: partition share"
  FLAT_IR_TOP=$top_odb FLAT_IR_PARTITION=$partition_odb FLAT_IR_POWER=$out/power FLAT_IR_SHARE=$out/share \
    openroad -no_init -no_splash -threads "$threads" -exit "$script_dir/partition_share.tcl" \
    > "$out/share/share.log" 2>&1 || { tail -5 "$out/share/share.log" >&2; exit 1; }
else
  echo "flat_ir: partition share inputs unchanged, kept"
fi
mv "$out/share/share.inputs.new" "$out/share/share.inputs"
grep "^share:" "$out/share/share.log"

# Flat drop of both rails from the bumps. A run that reached a verdict is kept with it.
if stale "$out/flat.inputs" "$top_odb" "$partition_odb" "$bumps" "${tables[@]}" "$out"/share/*.voltage.csv \
    "$out/settings.txt" "$script_dir/flat_ir.tcl" || ! grep -q "^FLAT IR" "$out/flat_ir.log"; then
  echo "flat_ir: flat drop"
  FLAT_IR_TOP=$top_odb FLAT_IR_PARTITION=$partition_odb FLAT_IR_BUMPS=$bumps FLAT_IR_POWER=$out/power \
    FLAT_IR_SHARE=$out/share FLAT_IR_OUT=$out \
    openroad -no_init -no_splash -threads "$threads" -exit "$script_dir/flat_ir.tcl" > "$out/flat_ir.log" 2>&1 || true
  if ! grep -q "^FLAT IR" "$out/flat_ir.log"; then
    tail -5 "$out/flat_ir.log" >&2
    echo "flat_ir: the flat drop stopped before its verdict, see $out/flat_ir.log" >&2
    exit 1
  fi
else
  echo "flat_ir: flat drop inputs unchanged, verdict of $out/flat_ir.log kept"
fi
mv "$out/flat.inputs.new" "$out/flat.inputs"
grep -E "^(flat_ir|placement|top|u_partition|FLAT IR)" "$out/flat_ir.log"
grep -q "^FLAT IR PASS" "$out/flat_ir.log"
