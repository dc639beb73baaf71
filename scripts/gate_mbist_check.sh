#!/usr/bin/env bash
# Runs the full MBIST through the TAP on the layout netlist in Verilator, or with the delays of
# one corner's SDF in Icarus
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
sdf_corner=
sdf_wires=0
spef=
while [[ $# -gt 0 ]]; do
  case $1 in
    --db) database=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --svf) svf=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --activity-start) activity_start=$2; shift 2 ;;
    --activity-cycles) activity_cycles=$2; shift 2 ;;
    --sdf) sdf_corner=$2; shift 2 ;;
    --sdf-wires) sdf_wires=1; shift ;;
    --spef) spef=$2; shift 2 ;;
    *) echo "gate_mbist_check: unknown option $1"; exit 2 ;;
  esac
done
cd "$root"
if [[ -n $sdf_corner ]]; then
  if [[ $sdf_corner != slow && $sdf_corner != fast ]] || [[ -n $activity ]]; then
    echo "gate_mbist_check: --sdf takes slow or fast, and no --activity"
    exit 2
  fi
  spef=${spef:-${database%.odb}_$sdf_corner.spef}
  if [[ ! -f "$spef" ]]; then
    echo "gate_mbist_check: no $spef"
    exit 1
  fi
fi
mkdir -p "$build"

"$root/scripts/gate_netlist.sh" "$database" "$build"

# The TAP is driven by the SVF file alone, turned into TCK cycles. The SDF runs keep their
# vectors beside their logs, because a pass and a fault run may share a build folder and a
# rewrite would cut short a file that the other simulation is still reading.
vectors=$build/mbist.vectors
if [[ -n $sdf_corner ]]; then
  work=$build/sdf_$sdf_corner
  mkdir -p "$work"
  vectors=$work/mbist${fault:+_fault}.vectors
fi
python3 scripts/svf_vectors.py "$svf" --output "$vectors"

# SDF run: Icarus with the kit's cell models, since the Liberty-derived ones have no specify paths
if [[ -n $sdf_corner ]]; then
  sdf_options=()
  if [[ $sdf_wires == 1 ]]; then
    sdf_options=(--wires)
  fi
  scripts/corner_sdf.sh --db "$database" --spef "$spef" --corner "$sdf_corner" --sdc constraints/mbist.sdc \
    --netlist "$build/netlist.v" --work "$work" "${sdf_options[@]}"
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

  # The max of each delay triple, which OpenSTA writes as (min::max)
  sources=("$kit/sg13g2_udp.v" "$work/kit_cells.v" "$work/netlist.v" tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
           tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/svf_player.sv tb/gate_mbist_tb.sv)
  stale=0
  for source in "${sources[@]}"; do
    [[ "$work/gate_mbist.vvp" -nt "$source" ]] || stale=1
  done
  if [[ $stale == 1 ]]; then
    start=$SECONDS
    iverilog -g2012 -gspecify -ginterconnect -Tmax -o "$work/gate_mbist.vvp" -s gate_mbist_tb "${sources[@]}" \
      > "$work/compile.log" 2>&1 || { grep -v "sorry: ifnone\|Timing checks" "$work/compile.log" | tail -20; exit 1; }
    echo "compile: $((SECONDS - start)) s"
  fi

  log=$work/mbist.log
  run=(+vectors="$vectors" +sdf="$work/icarus.sdf")
  if [[ -n $fault ]]; then
    log=$work/mbist_fault.log
    run+=(+mem_fault="$fault")
  fi
  start=$SECONDS
  status=0
  vvp -n "$work/gate_mbist.vvp" "${run[@]}" > "$log" 2>&1 || status=$?
  echo "mbist with SDF: $((SECONDS - start)) s"
  grep -E "^(SRAM fault|MBIST|SVF|ERROR|GATE_MBIST|SDF ERROR)" "$log" | head -40
  echo "SDF warnings: $(grep -c '^SDF WARNING' "$log" || true), $(grep '^SDF WARNING' "$log" | grep -vc 'TIMINGCHECK not supported' || true) other than unsupported timing checks"
  if [[ $status != 0 ]] || grep -q "^SDF ERROR" "$log" || ! grep -q "^GATE_MBIST PASS" "$log"; then
    echo "gate_mbist_check: FAIL"
    exit 1
  fi
  exit 0
fi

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
