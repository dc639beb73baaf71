#!/usr/bin/env bash
# Power of tracking, MBIST and scan shift on the layout, each from its own gate-level activity
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_build=${FLOW_BUILD:-build/flow}
database=$flow_build/7_final.odb
chains=$flow_build/scan_chains.txt
spef=$flow_build/7_final.spef
build=$flow_build/sim_checks
modes="tracking mbist shift"
power_only=0
declare -A sdc=([tracking]=constraints/func.sdc [mbist]=constraints/mbist.sdc [shift]=constraints/shift.sdc)
while [[ $# -gt 0 ]]; do
  case $1 in
    --db) database=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --power-only) power_only=1; shift ;;
    --reports) reports=$2; shift 2 ;;
    --sdc) sdc[${2%%=*}]=${2#*=}; shift 2 ;;
    *) echo "mode_power: unknown option $1"; exit 2 ;;
  esac
done
cd "$root"
power=$build/power
reports=${reports:-$power}
mkdir -p "$power" "$reports"
if [[ ! -f "$spef" ]]; then
  echo "mode_power: no $spef, so no wire parasitics"
  spef=
fi

# Activity windows
activity_tracking() {
  local work=$build/workload
  "$root/scripts/gate_netlist.sh" "$database" "$work"
  local sources=("$work/netlist.v" "$work/cells.v" tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
                 tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/gate_cells.sv tb/notchback_ddt_tb.sv
                 tb/gate_workload_tb.sv)
  local binary=$work/obj_trace/gate_workload
  local stale=0
  for source in "${sources[@]}"; do
    [[ "$binary" -nt "$source" ]] || stale=1
  done
  if [[ $stale == 1 ]]; then
    local start=$SECONDS
    verilator --binary --timing --timescale 1ns/1ps -j 4 --threads 1 -O1 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY \
      --x-initial unique --x-assign unique --trace-vcd --trace-underscore --Mdir "$work/obj_trace" \
      --top-module gate_workload_tb -o gate_workload \
      "${sources[@]}" > "$work/obj_trace.log" 2>&1 || { grep -m 20 "%Error" "$work/obj_trace.log"; exit 1; }
    echo "compile: $((SECONDS - start)) s"
  fi
  local start=$SECONDS
  "$binary" +verilator+seed+1 +test=workload +activity="$power/tracking.vcd" +activity_cycles=1000 \
    > "$work/workload_activity.log" 2>&1 || true
  echo "workload: $((SECONDS - start)) s"
  grep -E "^(ACTIVITY|ERROR)" "$work/workload_activity.log" | head -20
  grep "^ACTIVITY window" "$work/workload_activity.log" > "$power/tracking.window"
}

activity_mbist() {
  scripts/gate_mbist_check.sh --db "$database" --build "$build/gate_mbist" \
    --activity "$power/mbist.vcd" --activity-start 1000 --activity-cycles 1000
  grep "^ACTIVITY window" "$build/gate_mbist/mbist_activity.log" > "$power/mbist.window"
}

activity_shift() {
  scripts/scan_shift_check.sh --db "$database" --chains "$chains" --build "$build/scan_shift" \
    --activity "$power/shift.vcd" --activity-cycles 200
  grep "^ACTIVITY window" "$build/scan_shift/shift_activity.log" > "$power/shift.window"
}

# Window of each simulation: start and end in ns and its clock cycles
declare -A window_start window_end window_cycles
for mode in $modes; do
  if [[ $power_only == 0 ]]; then
    echo "== $mode activity"
    rm -f "$power/$mode.vcd" "$power/$mode.window"
    "activity_$mode"
  fi
  if [[ ! -s "$power/$mode.vcd" ]] || ! grep -q "window ends" "$power/$mode.window" 2>/dev/null; then
    echo "mode_power: no complete activity window for $mode"
    echo "MODE_POWER FAIL"
    exit 1
  fi
  window_start[$mode]=$(sed -n 's/.*window from \([0-9.]*\) ns.*/\1/p' "$power/$mode.window")
  window_cycles[$mode]=$(sed -n 's/.* \([0-9]*\) \(core\|shift\) cycles.*/\1/p' "$power/$mode.window")
  window_end[$mode]=$(sed -n 's/.*window ends at \([0-9.]*\) ns.*/\1/p' "$power/$mode.window")
done

# Power of each mode, its OpenROAD sessions side by side, and the macros' accesses counted in each VCD
scope_tracking=gate_workload_tb/bench/dut
scope_mbist=gate_mbist_tb/dut
scope_shift=scan_shift_tb/dut
macro_libs=()
for master in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  macro_libs+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib")
done
pids=()
for mode in $modes; do
  scope=scope_$mode
  POWER_MODE=$mode POWER_DB=$database POWER_SDC=${sdc[$mode]} POWER_VCD=$power/$mode.vcd \
    POWER_SCOPE=${!scope} POWER_SPEF=$spef POWER_WINDOW_START=${window_start[$mode]} \
    POWER_WINDOW_END=${window_end[$mode]} POWER_WINDOW_CYCLES=${window_cycles[$mode]} \
    openroad -no_init -threads 1 -exit scripts/mode_power.tcl > "$reports/$mode.log" 2>&1 &
  pids+=($!)
done
failed=0
for mode in $modes; do
  scope=scope_$mode
  python3 scripts/macro_access_power.py "$power/$mode.vcd" "${!scope}" "${macro_libs[@]}" \
    > "$reports/$mode.macros.json" 2> "$reports/$mode.macros.log" || failed=1
done
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
for mode in $modes; do
  grep -E "^(Clocks|Parasitics|ACTIVITY_)" "$reports/$mode.log" | sed "s/^/$mode: /"
  if ! grep -q "^POWER_JSON $mode " "$reports/$mode.log"; then
    echo "mode_power: no power for $mode"
    grep -E "Error|ERROR" "$reports/$mode.log" | head -10
    failed=1
  fi
  if grep -q "^ACTIVITY_CHECK FAIL" "$reports/$mode.log"; then
    failed=1
  fi
  if [[ ! -s "$reports/$mode.macros.json" ]]; then
    echo "mode_power: no macro accesses counted for $mode"
    cat "$reports/$mode.macros.log"
    failed=1
  fi
done
if [[ $failed != 0 ]]; then
  echo "MODE_POWER FAIL"
  exit 1
fi

# Table of the modes. The macros' internal power comes from their counted accesses in place of
# OpenSTA's, whose independent enable probabilities miss that A_REN follows A_MEN.
python3 - "$reports" $modes <<'EOF'
import json
import re
import sys

reports, modes = sys.argv[1], sys.argv[2:]
rows = []
for mode in modes:
    text = open(f"{reports}/{mode}.log").read()
    groups = json.loads(re.search(rf"^POWER_JSON {mode} (.*)$", text, re.M).group(1))
    macros = json.load(open(f"{reports}/{mode}.macros.json"))
    window = re.search(r"^ACTIVITY_WINDOW (.*)$", text, re.M).group(1)
    total = dict(groups["Total"])
    total["internal"] += macros["total_w"] - groups["Macro"]["internal"]
    total["total"] += macros["total_w"] - groups["Macro"]["internal"]
    rows.append((mode, total, groups, macros, window))

print(f"{'mode':9} {'total mW':>9} {'internal':>9} {'switching':>10} {'leakage':>8} {'macros':>7}  window")
for mode, total, groups, macros, window in rows:
    print(f"{mode:9} {total['total'] * 1e3:9.3f} {total['internal'] * 1e3:9.3f} "
          f"{total['switching'] * 1e3:10.3f} {total['leakage'] * 1e3:8.4f} {macros['total_w'] * 1e3:7.3f}  {window}")
for mode, total, groups, macros, window in rows:
    parts = ", ".join(f"{name.lower()} {groups[name]['total'] * 1e3:.3f}" for name in
                      ("Sequential", "Combinational", "Clock"))
    busy = sum(1 for item in macros["instances"].values() if any("men" in state for state in item["edges"]))
    print(f"{mode}: {parts} mW, macros {macros['total_w'] * 1e3:.3f} mW from the accesses of {busy} "
          f"macros (OpenSTA alone {groups['Macro']['internal'] * 1e3:.3f} mW)")
highest = max(rows, key=lambda row: row[1]["total"])
print(f"highest: {highest[0]} at {highest[1]['total'] * 1e3:.3f} mW")
EOF
echo "MODE_POWER PASS"
