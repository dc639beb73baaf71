#!/usr/bin/env bash
# Shifts a pattern through every scan chain of the stitched layout in Verilator, or with the
# delays of one corner's SDF in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_build=${FLOW_BUILD:-build/flow}
database=$flow_build/3_scan.odb
chains=$flow_build/scan_chains.txt
build=$flow_build/scan_shift
setup_svf=handoff/tap/scan_setup.svf
exit_svf=handoff/tap/scan_exit.svf
length_offset=0
activity=
activity_cycles=200
sdf_corner=
sdf_wires=0
spef=
while [[ $# -gt 0 ]]; do
  case $1 in
    --db) database=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --setup-svf) setup_svf=$2; shift 2 ;;
    --exit-svf) exit_svf=$2; shift 2 ;;
    --length-offset) length_offset=$2; shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --activity-cycles) activity_cycles=$2; shift 2 ;;
    --sdf) sdf_corner=$2; shift 2 ;;
    --sdf-wires) sdf_wires=1; shift ;;
    --spef) spef=$2; shift 2 ;;
    *) echo "scan_shift_check: unknown option $1"; exit 2 ;;
  esac
done
cd "$root"
mkdir -p "$build"

"$root/scripts/gate_netlist.sh" "$database" "$build"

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

# Test mode is entered and left through the TAP by the SVF files alone, played as TCK cycles
vectors=$build/scan${sdf_corner:+_$sdf_corner}.vectors
python3 scripts/svf_vectors.py "$setup_svf" "$exit_svf" --output "$vectors"

sources=("$build/netlist.v" "$build/cells.v" tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
         tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/gate_cells.sv tb/svf_player.sv tb/scan_shift_tb.sv)

# SDF run: Icarus with the kit's cell models, since the Liberty-derived ones have no specify paths
if [[ -n $sdf_corner ]]; then
  if [[ $sdf_corner != slow && $sdf_corner != fast ]] || [[ -n $activity ]]; then
    echo "scan_shift_check: --sdf takes slow or fast, and no --activity"
    exit 2
  fi
  spef=${spef:-${database%.odb}_$sdf_corner.spef}
  work=$build/sdf_$sdf_corner
  mkdir -p "$work"
  if [[ ! -f "$spef" ]]; then
    echo "scan_shift_check: no $spef"
    exit 1
  fi

  # Delays of the corner, with the names and cell models Icarus can take
  sdf_options=()
  if [[ $sdf_wires == 1 ]]; then
    sdf_options=(--wires)
  fi
  scripts/corner_sdf.sh --db "$database" --spef "$spef" --corner "$sdf_corner" --sdc constraints/shift.sdc \
    --netlist "$build/netlist.v" --work "$work" "${sdf_options[@]}"
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

  # The max of each delay triple, which OpenSTA writes as (min::max)
  sources=("$kit/sg13g2_udp.v" "$work/kit_cells.v" "$work/netlist.v" tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
           tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/svf_player.sv tb/scan_shift_tb.sv)
  stale=0
  for source in "${sources[@]}"; do
    [[ "$work/scan_shift.vvp" -nt "$source" ]] || stale=1
  done
  if [[ $stale == 1 ]]; then
    start=$SECONDS
    iverilog -g2012 -gspecify -ginterconnect -Tmax -o "$work/scan_shift.vvp" -s scan_shift_tb "${sources[@]}" \
      > "$work/compile.log" 2>&1 || { grep -v "sorry: ifnone\|Timing checks" "$work/compile.log" | tail -20; exit 1; }
    echo "compile: $((SECONDS - start)) s"
  fi

  log=$work/shift.log
  if [[ $length_offset != 0 ]]; then
    log=$work/shift_offset$length_offset.log
  fi
  start=$SECONDS
  status=0
  vvp -n "$work/scan_shift.vvp" "${lengths[@]}" +vectors="$vectors" +length_offset="$length_offset" \
    +sdf="$work/icarus.sdf" > "$log" 2>&1 || status=$?
  echo "shift with SDF: $((SECONDS - start)) s"
  grep -E "^(chain [0-9]:|SCAN_|SDF ERROR)" "$log" | head -40
  echo "SDF warnings: $(grep -c '^SDF WARNING' "$log" || true), $(grep '^SDF WARNING' "$log" | grep -vc 'TIMINGCHECK not supported' || true) other than unsupported timing checks"
  if [[ $status != 0 ]] || grep -q "^SDF ERROR" "$log" || ! grep -q "^SCAN_SHIFT PASS" "$log"; then
    echo "scan_shift_check: FAIL"
    exit 1
  fi
  exit 0
fi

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

log=$build/shift.log
run=(+vectors="$vectors" +length_offset="$length_offset")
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
