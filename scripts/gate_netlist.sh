#!/usr/bin/env bash
# Netlist of a layout database and cell models from Liberty, for the gate-level benches
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: gate_netlist.sh DATABASE BUILD"
  exit 2
fi
database=$1
build=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$build"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [[ ! -f "$database" ]]; then
  echo "gate_netlist: no database $database"
  exit 1
fi

# Netlist without physical-only cells; a database from elsewhere rebuilds it
if [[ ! "$build/netlist.v" -nt "$database" ]] || ! grep -qxF "$database" "$build/netlist.source" 2>/dev/null; then
  start=$SECONDS
  cat > "$build/netlist.tcl" <<TCL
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
write_verilog -remove_cells \$physical $build/netlist_layout.v
TCL
  openroad -no_init -exit "$build/netlist.tcl" > "$build/netlist.log" 2>&1 || { tail -20 "$build/netlist.log"; exit 1; }

  # The clock tree names some buffers after the nets they drive, which Verilator refuses. The
  # nets are renamed rather than the buffers, because OpenSTA takes activity from instance pins.
  python3 - "$build/netlist_layout.v" "$build/netlist.v" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
name = r"\\\S+\s|[A-Za-z_][\w$]*"
wires = {match.strip() for match in re.findall(rf"^\s*wire\s+(?:\[\d+:\d+\]\s*)?({name})\s*;", text, re.M)}
instances = {match[1].strip() for match in re.findall(rf"^\s*(\w+)\s+({name})\s*\(", text, re.M)}
clashes = wires & instances


# A name followed by an opening parenthesis is the instance and keeps its name
def rename(match):
    word = match.group(0)
    if word.strip() in clashes and not re.match(r"\s*\(", text[match.end():match.end() + 8]):
        return word.replace(word.strip(), word.strip() + "_net", 1)
    return word


if clashes:
    text = re.sub(name, rename, text)
open(target, "w").write(text)
print(f"{len(clashes)} nets renamed that share a name with an instance")
PYTHON
  echo "$database" > "$build/netlist.source"
  echo "netlist: $((SECONDS - start)) s"
fi

# Cell models from Liberty functions; the clock gate, which Liberty leaves out, is in tb/gate_cells.sv
if [[ ! "$build/cells.v" -nt "$liberty" ]]; then
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
    > "$build/cells.log" 2>&1 || { cat "$build/cells.log"; exit 1; }
fi
used=$(grep -oE '^ *sg13g2_[a-z0-9_]+ ' "$build/netlist.v" | sort -u)
for cell in $used; do
  if ! grep -q "^module $cell(" "$build/cells.v" && ! grep -q "^module $cell " tb/gate_cells.sv; then
    echo "gate_netlist: no model for $cell"
    exit 1
  fi
done
