#!/usr/bin/env bash
# SDF of one corner and the matching netlist and kit cell models, for the Icarus benches
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=
spef=
corner=
sdc=
netlist=
work=
wires=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --db) database=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --corner) corner=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --wires) wires=1; shift ;;
    *) echo "corner_sdf: unknown option $1"; exit 2 ;;
  esac
done
if [[ -z $database || -z $spef || -z $sdc || -z $netlist || -z $work ]] ||
   [[ $corner != slow && $corner != fast ]]; then
  echo "usage: corner_sdf.sh --db DATABASE --spef SPEF --corner slow|fast --sdc SDC --netlist NETLIST --work WORK [--wires]"
  exit 2
fi
cd "$root"
for input in "$database" "$spef" "$sdc" "$netlist"; do
  if [[ ! -f "$input" ]]; then
    echo "corner_sdf: no $input"
    exit 1
  fi
done
mkdir -p "$work"

# Delays of the corner from its own OpenROAD session, under the mode's constraints
echo "$sdc" | cmp -s - "$work/sdc" || echo "$sdc" > "$work/sdc"
if [[ ! "$work/raw.sdf" -nt "$spef" || ! "$work/raw.sdf" -nt "$database" || ! "$work/raw.sdf" -nt "$sdc" ||
      ! "$work/raw.sdf" -nt "$work/sdc" ]]; then
  start=$SECONDS
  cat > "$work/write_sdf.tcl" <<TCL
source flow/settings.tcl
foreach lib \$${corner}_libs {
  read_liberty \$lib
}
read_lef \$tech_lef
read_lef \$cell_lef
foreach lef \$macro_lefs {
  read_lef \$lef
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
write_sdf -digits 4 $work/raw.sdf
TCL
  rm -f "$work/raw.sdf"
  openroad -no_init -threads 2 -exit "$work/write_sdf.tcl" > "$work/write_sdf.log" 2>&1 ||
    { tail -20 "$work/write_sdf.log"; exit 1; }
  if grep -E '^\[ERROR|^Error' "$work/write_sdf.log"; then
    exit 1
  fi
  if [[ ! -s "$work/raw.sdf" ]]; then
    echo "corner_sdf: OpenROAD wrote no SDF, see $work/write_sdf.log"
    exit 1
  fi
  echo "SDF of the $corner corner: $((SECONDS - start)) s"
fi

# Icarus reads a dot in an SDF name as a hierarchy divider even when it is escaped, so escaped
# names become plain ones in the netlist and the SDF alike. It cannot parse COND entries or
# the macros' bit-selected IOPATH ports, and the macros' models have no specify paths, so those
# go. The interconnect delays are left out unless asked for, because annotating them takes
# Icarus more than an hour on this netlist.
#
# The macros keep their escaped names, because their models find the bank of a planted fault
# from the brackets in their instance path, and a plain name leaves only the digits of the
# unnamed block that Icarus appends to it. No SDF entry then names a macro: their wires go as
# well, which Icarus would not apply to a model without specify paths.
echo "$wires" | cmp -s - "$work/wires" || echo "$wires" > "$work/wires"
if [[ ! "$work/icarus.sdf" -nt "$work/raw.sdf" || ! "$work/icarus.sdf" -nt "$netlist" ||
      ! "$work/icarus.sdf" -nt "$work/wires" || ! "$work/icarus.sdf" -nt "$root/scripts/corner_sdf.sh" ]]; then
  python3 - "$netlist" "$work/netlist.v" "$work/raw.sdf" "$work/icarus.sdf" "$wires" <<'PYTHON'
import re
import sys

netlist_in, netlist_out, sdf_in, sdf_out, wires = sys.argv[1:]


def plain(name):
    text = name.replace('_', '_U').replace('.', '_D').replace('[', '_L').replace(']', '_R').replace('$', '_S')
    return 'e_' + re.sub(r'[^A-Za-z0-9_]', lambda match: f'_{ord(match.group(0)):02x}', text)


text = open(netlist_in).read()
macros = set(re.findall(r'^\s*RM_IHPSG13\S*\s+\\(\S+)\s', text, re.M))


def rename(match):
    return match.group(0) if match.group(1) in macros else plain(match.group(1)) + ' '


open(netlist_out, 'w').write(re.sub(r'\\(\S+)\s', rename, text))

# Icarus finds no path into an antenna diode, which has no output
diodes = set(re.findall(r'^\s*sg13g2_antennanp\s+(\S+)\s*\(', text, re.M))


def instance(pin):
    return re.sub(r'\\(.)', r'\1', pin.rpartition('/')[0])


kept = []
skip = 0
for line in open(sdf_in).read().split('\n'):
    if skip:
        skip -= 1
        continue
    if 'COND' in line:
        skip = 1 if line.count('(') > line.count(')') else 0
        continue
    if line.lstrip().startswith('(INTERCONNECT'):
        source, target = line.split()[1:3]
        if wires == '0' or target.split('/')[0] in diodes or instance(source) in macros or instance(target) in macros:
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
