#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every run, four at a time
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/bench}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period_ns=8.333
cd "$root"
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=case +case=fullscale"
  "+test=case +case=damaged"
  "+test=case +case=seeds"
  "+test=stall +case=damaged +seed=3"
  "+test=pilot +seed=5"
  "+test=ahb +seed=7"
  "+test=resets +seed=11 +bist_reset"
  "+test=mbist +case=damaged +seed=2"
  "+test=mbist +mem_fault=9:301:17:1 +seed=4"
  "+test=mbist +mem_fault=13:7:40:1 +seed=8 +status_reset"
  "+test=tap +seed=6"
)

# Same switches as the sign-off build; the kit's cell models stand in for the clock gate
if [[ "${1:-}" != "--run-only" ]]; then
  verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL --x-initial unique --x-assign unique -O1 \
    --Mdir "$build/obj" --top-module notchback_ddt_tb -o bench \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" rtl/*.sv \
    tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/notchback_ddt_tb.sv \
    > "$build/build.log" 2>&1 || { grep -m 20 "%Error" "$build/build.log"; exit 1; }
fi

run_one() {
  local args=$1
  local name
  name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
  "$build/obj/bench" +verilator+seed+1 $args "+period_ns=$period_ns" > "$build/run.$name.log" 2>&1 || true
  local verdict seconds
  verdict=$(grep -v -E '^(- |FIGURE |SIGNOFF |$)' "$build/run.$name.log" | tail -1)
  seconds=$(grep -o -E '^- Verilator: cpu [0-9.]+ s' "$build/run.$name.log" | awk '{print $4}')
  printf '%-45s %8s s  %s\n' "$name" "${seconds:-?}" "$verdict"
}
export -f run_one
export build period_ns

printf '%s\n' "${runs[@]}" | xargs -P 4 -I{} bash -c 'run_one "$@"' _ {} | tee "$build/summary.txt"
awk '{ total += $2 } END { printf "total %.1f s\n", total }' "$build/summary.txt"
! grep -q -v "BENCH PASS$" "$build/summary.txt"
