#!/usr/bin/env bash
# Runs the bench's case runs with LANES = 2, 3 and 4 (the bench itself keeps the RTL default)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/lanes}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$root"
mkdir -p "$build"

status=0
for lanes in 2 3 4; do
  dir="$build/lanes$lanes"
  mkdir -p "$dir/rtl"

  # A copy of the top with another default; every other file is used as it stands
  sed -E "s/(parameter int +LANES += *)[0-9]+/\1$lanes/" rtl/notchback_ddt.sv > "$dir/rtl/notchback_ddt.sv"
  grep -q -E "parameter int +LANES += *$lanes," "$dir/rtl/notchback_ddt.sv"
  sources=$(ls rtl/*.sv | grep -v '^rtl/notchback_ddt.sv$')

  verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -O1 --Mdir "$dir/obj" --top-module notchback_ddt_tb -o bench \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" $sources "$dir/rtl/notchback_ddt.sv" \
    tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/notchback_ddt_tb.sv \
    > "$dir/build.log" 2>&1 || { grep -m 20 "%Error" "$dir/build.log"; exit 1; }

  for run in "+test=workload" "+test=case +case=damaged" "+test=case +case=seeds"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    "$dir/obj/bench" +verilator+seed+1 $run +period_ns=8.333 > "$dir/run.$name.log" 2>&1 || true
    verdict=$(grep -v -E '^(- |$)' "$dir/run.$name.log" | tail -n 1)
    figure=$(grep -h "^FIGURE symbol_cycles" "$dir/run.$name.log" || true)
    printf 'LANES=%s %-28s %s %s\n' "$lanes" "$name" "$verdict" "$figure"
    [[ "$verdict" == "BENCH PASS" ]] || status=1
  done
done
exit $status
