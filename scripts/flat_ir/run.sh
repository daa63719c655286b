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
partition_netlist=${FLAT_IR_PARTITION_NETLIST:-${partition_odb%.odb}.v}
partition_lib=${FLAT_IR_PARTITION_LIB:-$(dirname "$partition_odb")/abstract/lds_partition_TT.lib}
bumps=${FLAT_IR_BUMPS:-$(dirname "$top_odb")/bumps.csv}
threads=${THREADS:-4}
script_dir=$(dirname "$0")
for file in "$top_odb" "$partition_odb" "$partition_netlist" "$partition_lib" "$bumps"; do
  if [ ! -f "$file" ]; then
    echo "flat_ir: $file is missing" >&2
    exit 1
  fi
done
mkdir -p "$out/sim" "$out/power"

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
} > "$out/sim/models.v"

# Build the bench on the top's RTL and the partition's netlist in all eight places. Nets are
# traced, the cells' insides are not, and yosys's names begin with an underscore. A routed
# netlist lists its decap, filler and tap cells, which have no pins and no Liberty function:
# leave them out of the simulation (the power step reads every instance from the database).
echo "flat_ir: gate-level bench on $partition_netlist"
grep -Ev '^\s*(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]*\s+\S+\s*\(\);\s*$' "$partition_netlist" \
  > "$out/sim/partition_logic.v.new"
if ! cmp -s "$out/sim/partition_logic.v.new" "$out/sim/partition_logic.v"; then
  mv "$out/sim/partition_logic.v.new" "$out/sim/partition_logic.v"
else
  rm "$out/sim/partition_logic.v.new"
fi
rtl_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/lds_top.json"))["files"]
                                                  if not f.endswith("/lds_partition.sv")))')
sources=("$out/sim/partition_logic.v" $rtl_files model/lds_ref_pkg.sv tb/lds_tb.sv "$script_dir/activity_dump.sv"
  "$script_dir/cell_models.v" "$script_dir/../scan_shift/clock_gate_cells.sv")
# Skip the build when the bench is newer than every source
if [ -x "$out/sim/obj/bench" ] && [ -z "$(find "${sources[@]}" -newer "$out/sim/obj/bench")" ]; then
  echo "flat_ir: $out/sim/obj/bench is newer than its sources, not rebuilt"
else
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --trace-saif --trace-underscore -j "$threads" --Mdir "$out/sim/obj" --cc \
    --main --exe --prefix Vbench --top-module lds_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -Imodel -Itb -Irtl "$out/sim/models.v" "$out/sim/partition_logic.v" \
    $rtl_files model/lds_ref_pkg.sv tb/lds_tb.sv "$script_dir/activity_dump.sv" > "$out/sim/verilate.log" 2>&1 \
    || { tail -5 "$out/sim/verilate.log" >&2; exit 1; }
  make -s -C "$out/sim/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$out/sim/compile.log" 2>&1 || { tail -5 "$out/sim/compile.log" >&2; exit 1; }
fi

# Run the whole workload for its result and steady-state marks
bench=("$out/sim/obj/bench" +verilator+seed+1 +test=workload +period_ns=1.176)
echo "flat_ir: workload"
"${bench[@]}" > "$out/sim/workload.log" 2>&1 || true
if ! grep -q "^BENCH PASS" "$out/sim/workload.log"; then
  echo "flat_ir: the gate-level workload failed, see $out/sim/workload.log" >&2
  exit 1
fi
start_ns=$(awk '$2 == "atomic_lanes_per_cycle_start_ns" {print $3}' "$out/sim/workload.log")
stop_ns=$(awk '$2 == "atomic_lanes_per_cycle_end_ns" {print $3}' "$out/sim/workload.log")
rate=$(awk '$2 == "atomic_lanes_per_cycle" {print $3}' "$out/sim/workload.log")
echo "flat_ir: $rate atomic lanes a cycle, steady from $start_ns to $stop_ns ns"

# Trace to each end of the window and keep the difference
for stop in "$start_ns" "$stop_ns"; do
  "${bench[@]}" +saif="$out/sim/to_$stop.saif" +saif_stop_ns="$stop" > "$out/sim/traced_$stop.log" 2>&1
done
python3 "$script_dir/saif_window.py" "$out/sim/to_$start_ns.saif" "$out/sim/to_$stop_ns.saif" \
  "$out/sim/workload.saif" lds_tb

# Power of every instance of each level
echo "flat_ir: instance power"
scopes=""
for copy in 0 1 2 3 4 5 6 7; do
  scopes="$scopes lds_tb/dut/u_partition_$copy"
done
POWER_LEVEL=lds_partition POWER_ODB=$partition_odb POWER_SAIF=$out/sim/workload.saif POWER_OUT=$out/power \
  POWER_SCOPES=$scopes openroad -no_init -no_splash -threads "$threads" -exit "$script_dir/power.tcl" \
  > "$out/power/partition.log" 2>&1 || { tail -5 "$out/power/partition.log" >&2; exit 1; }
grep "^power:" "$out/power/partition.log"
POWER_LEVEL=lds_top POWER_ODB=$top_odb POWER_SAIF=$out/sim/workload.saif POWER_OUT=$out/power \
  POWER_SCOPES=lds_tb/dut POWER_NAME=top POWER_MIN_NETS=0 POWER_MACRO_LIBS=$partition_lib \
  POWER_PORT_ACTIVITY="{near_req_* 0.5 0.5} {far_req_* 0.5 0.5}" \
  openroad -no_init -no_splash -threads "$threads" -exit "$script_dir/power.tcl" \
  > "$out/power/top.log" 2>&1 || { tail -5 "$out/power/top.log" >&2; exit 1; }
grep "^power:" "$out/power/top.log"

# Flat drop of both rails from the bumps
echo "flat_ir: flat drop"
FLAT_IR_TOP=$top_odb FLAT_IR_PARTITION=$partition_odb FLAT_IR_BUMPS=$bumps FLAT_IR_POWER=$out/power FLAT_IR_OUT=$out \
  openroad -no_init -no_splash -threads "$threads" -exit "$script_dir/flat_ir.tcl" 2>&1 | tee "$out/flat_ir.log" \
  | grep -E "^(flat_ir|placement|top|u_partition|FLAT IR)"
