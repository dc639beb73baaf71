#!/usr/bin/env bash
# Runs the full MBIST through the TAP on the layout netlist in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_build=${FLOW_BUILD:-build/flow}
database=$flow_build/7_final.odb
build=$flow_build/gate_mbist
svf=handoff/tap/mbist.svf
fault=
activity=
activity_start=1000
activity_cycles=1000
while [[ $# -gt 0 ]]; do
  case $1 in
    --db) database=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --svf) svf=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --activity-start) activity_start=$2; shift 2 ;;
    --activity-cycles) activity_cycles=$2; shift 2 ;;
    *) echo "gate_mbist_check: unknown option $1"; exit 2 ;;
  esac
done
cd "$root"
mkdir -p "$build"

"$root/scripts/gate_netlist.sh" "$database" "$build"

sources=("$build/netlist.v" "$build/cells.v" tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
         tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/gate_cells.sv tb/svf_player.sv tb/gate_mbist_tb.sv)

# One traced build serves the check and the activity run, since tracing costs time only while a
# VCD is open
objects=$build/obj
trace=(--trace-vcd --trace-underscore)
binary=$objects/gate_mbist
stale=0
for source in "${sources[@]}"; do
  [[ "$binary" -nt "$source" ]] || stale=1
done
echo "${trace[*]}" | cmp -s - "$objects.options" || stale=1
if [[ $stale == 1 ]]; then
  start=$SECONDS
  verilator --binary --timing --timescale 1ns/1ps -j 4 --threads 1 -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY \
    --x-initial unique "${trace[@]}" --Mdir "$objects" --top-module gate_mbist_tb -o gate_mbist \
    "${sources[@]}" > "$objects.log" 2>&1 || { grep -m 20 "%Error" "$objects.log"; exit 1; }
  echo "${trace[*]}" > "$objects.options"
  echo "compile: $((SECONDS - start)) s"
fi

# The TAP is driven by the SVF file alone, turned into TCK cycles
vectors=$build/mbist.vectors
python3 scripts/svf_vectors.py "$svf" --output "$vectors"

log=$build/mbist.log
run=(+vectors="$vectors")
if [[ -n $fault ]]; then
  log=$build/mbist_fault.log
  run+=(+mem_fault="$fault")
fi
if [[ -n $activity ]]; then
  log=$build/mbist_activity.log
  run+=(+activity="$activity" +activity_start="$activity_start" +activity_cycles="$activity_cycles")
fi
start=$SECONDS
status=0
"$binary" +verilator+rand+reset+2 +verilator+seed+5 "${run[@]}" > "$log" 2>&1 || status=$?
echo "mbist: $((SECONDS - start)) s"
grep -E "^(SRAM fault|MBIST|SVF|ERROR|GATE_MBIST|ACTIVITY)" "$log" | head -40
if [[ -n $activity ]]; then
  if [[ $status != 0 ]] || ! grep -q "^ACTIVITY window ends" "$log"; then
    echo "gate_mbist_check: activity window not reached"
    exit 1
  fi
  exit 0
fi
if [[ $status != 0 ]] || ! grep -q "^GATE_MBIST PASS" "$log"; then
  echo "gate_mbist_check: FAIL"
  exit 1
fi
