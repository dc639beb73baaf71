#!/usr/bin/env bash
# Four-state (Icarus) check that no control output is unknown after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/reset_x}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
cd "$root"

# Icarus cannot read the whole cell library, so the clock gate cell is taken out of it
{
  echo '`timescale 1ns/10ps'
  sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cells/sg13g2_stdcell.v"
} > "$build/kit_cells.v"
grep -q "module sg13g2_slgcp_1" "$build/kit_cells.v"

iverilog -g2012 -o "$build/reset_x.vvp" -s icarus_reset_x \
  "$cells/sg13g2_udp.v" "$build/kit_cells.v" \
  rtl/*.sv tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/icarus_reset_x.sv \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; exit 1; }

# Without a reset the outputs must be seen unknown, or the check is blind
vvp -n "$build/reset_x.vvp" +skip_reset > "$build/skip_reset.log" 2>&1 || true
if ! grep -q "^RESET_X FAIL" "$build/skip_reset.log"; then
  echo "reset_x_check: outputs were not unknown without a reset, so the check cannot see X"
  tail -5 "$build/skip_reset.log"
  exit 1
fi

vvp -n "$build/reset_x.vvp" > "$build/reset.log" 2>&1 || true
grep -E "^(unknown|RESET_X)" "$build/reset.log" || true
grep -q "^RESET_X PASS" "$build/reset.log"
