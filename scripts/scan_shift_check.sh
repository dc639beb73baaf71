#!/usr/bin/env bash
# Shifts a pattern through every scan chain of the stitched layout in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_build=${FLOW_BUILD:-build/flow}
database=$flow_build/3_scan.odb
chains=$flow_build/scan_chains.txt
build=$flow_build/scan_shift
length_offset=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --db) database=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --length-offset) length_offset=$2; shift 2 ;;
    *) echo "scan_shift_check: unknown option $1"; exit 2 ;;
  esac
done
cd "$root"
mkdir -p "$build"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Netlist without physical-only cells
if [[ ! "$build/netlist.v" -nt "$database" ]]; then
  start=$SECONDS
  cat > "$build/netlist.tcl" <<EOF
read_db $database
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    if {[regexp {fill|decap|tap} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
puts "Left out of the netlist: \$physical"
write_verilog -remove_cells \$physical $build/netlist.v
EOF
  openroad -no_init -exit "$build/netlist.tcl" > "$build/netlist.log" 2>&1 || { tail -20 "$build/netlist.log"; exit 1; }
  echo "netlist: $((SECONDS - start)) s"
fi

# Cell models from Liberty functions; the clock gate, which Liberty leaves out, comes with the bench
if [[ ! "$build/cells.v" -nt "$liberty" ]]; then
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
    > "$build/cells.log" 2>&1 || { cat "$build/cells.log"; exit 1; }
fi
used=$(grep -oE '^ *sg13g2_[a-z0-9_]+ ' "$build/netlist.v" | sort -u)
for cell in $used; do
  if ! grep -q "^module $cell(" "$build/cells.v" && ! grep -q "^module $cell " tb/scan_shift_tb.sv; then
    echo "scan_shift_check: no model for $cell"
    exit 1
  fi
done

sources=("$build/netlist.v" "$build/cells.v" tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
         tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/scan_shift_tb.sv)
binary=$build/obj/scan_shift
stale=0
for source in "${sources[@]}"; do
  [[ "$binary" -nt "$source" ]] || stale=1
done
if [[ $stale == 1 ]]; then
  start=$SECONDS
  verilator --binary --timing --timescale 1ns/1ps -j 3 --threads 1 -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY \
    --x-initial unique --Mdir "$build/obj" --top-module scan_shift_tb -o scan_shift \
    "${sources[@]}" > "$build/compile.log" 2>&1 || { grep -m 20 "%Error" "$build/compile.log"; exit 1; }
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
if [[ $length_offset != 0 ]]; then
  log=$build/shift_offset$length_offset.log
fi
start=$SECONDS
status=0
"$binary" +verilator+rand+reset+2 +verilator+seed+7 "${lengths[@]}" +length_offset="$length_offset" \
  > "$log" 2>&1 || status=$?
echo "shift: $((SECONDS - start)) s"
grep -E "^(chain|SCAN_)" "$log" | head -40
if [[ $status != 0 ]] || ! grep -q "^SCAN_SHIFT PASS" "$log"; then
  echo "scan_shift_check: FAIL"
  exit 1
fi
