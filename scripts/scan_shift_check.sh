#!/usr/bin/env bash
# Shifts a pattern through every scan chain of the stitched layout in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_build=${FLOW_BUILD:-build/flow}
database=$flow_build/3_scan.odb
chains=$flow_build/scan_chains.txt
build=$flow_build/scan_shift
length_offset=0
activity=
activity_cycles=200
while [[ $# -gt 0 ]]; do
  case $1 in
    --db) database=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --length-offset) length_offset=$2; shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --activity-cycles) activity_cycles=$2; shift 2 ;;
    *) echo "scan_shift_check: unknown option $1"; exit 2 ;;
  esac
done
cd "$root"
mkdir -p "$build"

"$root/scripts/gate_netlist.sh" "$database" "$build"

sources=("$build/netlist.v" "$build/cells.v" tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
         tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/gate_cells.sv tb/scan_shift_tb.sv)

# The activity run shifts random data and needs a traced build of its own
objects=$build/obj
trace=()
if [[ -n $activity ]]; then
  objects=$build/obj_trace
  trace=(--trace-vcd --trace-underscore)
fi
binary=$objects/scan_shift
stale=0
for source in "${sources[@]}"; do
  [[ "$binary" -nt "$source" ]] || stale=1
done
echo "${trace[*]}" | cmp -s - "$objects.options" || stale=1
if [[ $stale == 1 ]]; then
  start=$SECONDS
  verilator --binary --timing --timescale 1ns/1ps -j 3 --threads 1 -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY \
    --x-initial unique "${trace[@]}" --Mdir "$objects" --top-module scan_shift_tb -o scan_shift \
    "${sources[@]}" > "$objects.log" 2>&1 || { grep -m 20 "%Error" "$objects.log"; exit 1; }
  echo "${trace[*]}" > "$objects.options"
  echo "compile: $((SECONDS - start)) s"
fi

# Expected delay of each chain: its flop count, since a lockup latch passes its bit in the
# low phase of the same cycle and adds none
lengths=()
for c in $(seq 0 7); do
  length=$(awk -v name="chain$c" '$1 == "chain" && $2 == name {print $6}' "$chains")
  if [[ -z "$length" ]]; then
    echo "scan_shift_check: chain$c missing from $chains"
    exit 1
  fi
  lengths+=("+length$c=$length")
done

log=$build/shift.log
run=(+length_offset="$length_offset")
if [[ $length_offset != 0 ]]; then
  log=$build/shift_offset$length_offset.log
fi
if [[ -n $activity ]]; then
  log=$build/shift_activity.log
  run+=(+random +activity="$activity" +activity_cycles="$activity_cycles")
fi
start=$SECONDS
status=0
"$binary" +verilator+rand+reset+2 +verilator+seed+7 "${lengths[@]}" "${run[@]}" \
  > "$log" 2>&1 || status=$?
echo "shift: $((SECONDS - start)) s"
grep -E "^(chain|SCAN_|ACTIVITY)" "$log" | head -40
if [[ $status != 0 ]] || ! grep -q "^SCAN_SHIFT PASS" "$log"; then
  echo "scan_shift_check: FAIL"
  exit 1
fi
