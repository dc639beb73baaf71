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

  # Delays of the corner from its own OpenROAD session
  if [[ ! "$work/raw.sdf" -nt "$spef" || ! "$work/raw.sdf" -nt "$database" ]]; then
    start=$SECONDS
    cat > "$work/write_sdf.tcl" <<TCL
source flow/settings.tcl
foreach lib \$${sdf_corner}_libs {
  read_liberty \$lib
}
read_lef \$tech_lef
read_lef \$cell_lef
foreach lef \$macro_lefs {
  read_lef \$lef
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
read_spef $spef
write_sdf -digits 4 $work/raw.sdf
TCL
    openroad -no_init -threads 2 -exit "$work/write_sdf.tcl" > "$work/write_sdf.log" 2>&1 ||
      { tail -20 "$work/write_sdf.log"; exit 1; }
    if grep -E '^\[ERROR|^Error' "$work/write_sdf.log"; then
      exit 1
    fi
    echo "SDF of the $sdf_corner corner: $((SECONDS - start)) s"
  fi

  # Icarus reads a dot in an SDF name as a hierarchy divider even when it is escaped, so escaped
  # names become plain ones in the netlist and the SDF alike. It cannot parse COND entries or
  # the macros' bit-selected IOPATH ports, and the macros' models have no specify paths, so those
  # go. The interconnect delays are left out unless asked for, because annotating them takes
  # Icarus more than an hour on this netlist.
  echo "$sdf_wires" | cmp -s - "$work/wires" || echo "$sdf_wires" > "$work/wires"
  if [[ ! "$work/icarus.sdf" -nt "$work/raw.sdf" || ! "$work/icarus.sdf" -nt "$build/netlist.v" ||
        ! "$work/icarus.sdf" -nt "$work/wires" ]]; then
    python3 - "$build/netlist.v" "$work/netlist.v" "$work/raw.sdf" "$work/icarus.sdf" "$sdf_wires" <<'PYTHON'
import re
import sys

netlist_in, netlist_out, sdf_in, sdf_out, wires = sys.argv[1:]


def plain(name):
    text = name.replace('_', '_U').replace('.', '_D').replace('[', '_L').replace(']', '_R').replace('$', '_S')
    return 'e_' + re.sub(r'[^A-Za-z0-9_]', lambda match: f'_{ord(match.group(0)):02x}', text)


text = open(netlist_in).read()
open(netlist_out, 'w').write(re.sub(r'\\(\S+)\s', lambda match: plain(match.group(1)) + ' ', text))

# Icarus finds no path into an antenna diode, which has no output
diodes = set(re.findall(r'^\s*sg13g2_antennanp\s+(\S+)\s*\(', text, re.M))

kept = []
skip = 0
for line in open(sdf_in).read().split('\n'):
    if skip:
        skip -= 1
        continue
    if 'COND' in line:
        skip = 1 if line.count('(') > line.count(')') else 0
        continue
    if line.lstrip().startswith('(INTERCONNECT') and (wires == '0' or line.split()[2].split('/')[0] in diodes):
        continue
    if '\\' in line:
        line = re.sub(r'(?:[^\s()/\\]|\\.)*\\.(?:[^\s()/\\]|\\.)*',
                      lambda match: plain(re.sub(r'\\(.)', r'\1', match.group(0))), line)
    kept.append(line)
text = '\n'.join(kept)
text = re.sub(r' \(CELL\n  \(CELLTYPE "RM_IHPSG13[^"]*"\).*?\n \)\n', '', text, flags=re.S)
text = re.sub(r' \(CELL\n  \(CELLTYPE "[^"]*"\)\n  \(INSTANCE\)\n  \(DELAY\n   \(ABSOLUTE\n   \)\n  \)\n \)\n', '', text)
open(sdf_out, 'w').write(text)
PYTHON
  fi

  # The kit's models of the cells in the netlist
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  if [[ ! "$work/kit_cells.v" -nt "$work/netlist.v" ]]; then
    {
      echo '`timescale 1ns/10ps'
      for cell in $(grep -oE '^ *sg13g2_[a-z0-9_]+ ' "$work/netlist.v" | sort -u); do
        sed -n "/^module $cell (/,/^endmodule/p" "$kit/sg13g2_stdcell.v"
      done
    } > "$work/kit_cells.v"
  fi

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
