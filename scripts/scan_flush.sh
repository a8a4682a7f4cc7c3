#!/usr/bin/env bash
# Usage: scripts/scan_flush.sh TOP NETLIST CHAINS [TILE_NETLIST TILE_CHAINS]
# A netlist may also be given as its OpenROAD database. CHAINS is the stitching step's scan_chains.tsv.
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
top=${1:-}
netlist=${2:-}
chains=${3:-}
tile_netlist=${4:-}
tile_chains=${5:-}
work=${SCAN_FLUSH_WORK:-$repo/build/checks/scan_flush/${top:-none}}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN FLUSH FAIL ($top): $*"
  exit 1
}

# INPUTS
[ -n "$top" ] || fail "no top module given"
[ -n "$netlist" ] && [ -r "$netlist" ] || fail "no stitched netlist of $top (looked for '${netlist}')"
[ -n "$chains" ] && [ -r "$chains" ] || fail "no chain record of $top (looked for '${chains}')"
if [ -n "$tile_netlist" ] || [ -n "$tile_chains" ]; then
  [ -r "$tile_netlist" ] || fail "no stitched netlist of mac_tile (looked for '${tile_netlist}')"
  [ -r "$tile_chains" ] || fail "no chain record of mac_tile (looked for '${tile_chains}')"
fi
[ -d "$kit" ] || fail "no ASAP7 cell models in $kit"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp is not on PATH"
rm -rf "$work"
mkdir -p "$work/cells"

# NETLISTS
cat > "$work/write_netlist.tcl" << 'EOF'
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
EOF
to_verilog() {
  case $1 in
    *.odb)
      NETLIST_DB=$1 NETLIST_OUT=$2 openroad -no_init -no_splash -exit -threads 1 "$work/write_netlist.tcl" \
        > "$work/write_netlist_$(basename "$2" .v).log" 2>&1 && [ -s "$2" ] \
        || fail "cannot write a netlist from $1"
      echo "netlist $2 written from $1" ;;
    *)
      cp "$1" "$2" ;;
  esac
}
to_verilog "$netlist" "$work/$top.v"
netlists=("$work/$top.v")
if [ -n "$tile_netlist" ]; then
  to_verilog "$tile_netlist" "$work/mac_tile.v"
  netlists+=("$work/mac_tile.v")
fi

# CELL MODELS
# The kit models are RVT only, so each Vt gets a renamed copy. Flop and latch outputs get
# 100 ps in the copy, because the zero-delay clock tree would otherwise race the shift data.
models=()
for vt in R L SL; do
  for file in "$kit"/asap7sc7p5t_*.v "$kit/empty.v"; do
    copy=$work/cells/$(basename "$file" .v)_$vt.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.1) (\2, /' "$file" > "$copy"
    models+=("$copy")
  done
done
if [ -n "$tile_netlist" ]; then
  models+=("$repo"/tb/models/fake*.sv)
fi

# CHAIN LENGTHS
# Every SDFH on a chain adds one cycle and one inversion. A lockup latch adds neither.
# Chain i of the top continues into chain i mod 2 of its tile.
python3 - "$work/lengths.hex" "$chains" "${netlists[0]}" "$tile_chains" "${netlists[1]:-}" << 'EOF' || fail "chain record and netlist disagree"
import re
import sys

lengths_file, top_chains, top_netlist, tile_chains, tile_netlist = sys.argv[1:6]
errors = []

def cell_types(path):
    types = {}
    pattern = re.compile(r'^\s*(\w+_ASAP7_75t_\w+|mac_tile|fake\w+)\s+(\\\S+|\w+)\s*\(')
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                types[match.group(2).lstrip('\\')] = match.group(1)
    return types

def chain_lengths(record, netlist, level):
    types = cell_types(netlist)
    lengths = {}
    seen = set()
    with open(record) as rows:
        next(rows)
        for row in rows:
            chain, position, name = row.rstrip('\n').split('\t')
            name = name.replace('\\', '')
            chain = int(chain)
            lengths.setdefault(chain, 0)
            cell = types.get(name)
            if cell is None:
                errors.append(f'{level} chain {chain} position {position}: {name} is not in the netlist')
            elif cell.startswith('SDFH'):
                if name in seen:
                    errors.append(f'{level}: {name} is on a chain twice')
                seen.add(name)
                lengths[chain] += 1
            elif not cell.startswith('DLL'):
                errors.append(f'{level} chain {chain} position {position}: {name} is a {cell}')
    scan_flops = [name for name, cell in types.items() if cell.startswith('SDFH')]
    if len(scan_flops) != len(seen):
        errors.append(f'{level}: {len(scan_flops) - len(seen)} of {len(scan_flops)} scan flops are on no chain')
    count = max(lengths) + 1 if lengths else 0
    if sorted(lengths) != list(range(count)):
        errors.append(f'{level}: chains {sorted(lengths)} are not numbered from 0')
    return [lengths.get(chain, 0) for chain in range(count)]

lengths = chain_lengths(top_chains, top_netlist, 'top')
if tile_chains:
    tile = chain_lengths(tile_chains, tile_netlist, 'mac_tile')
    lengths = [length + tile[chain % len(tile)] for chain, length in enumerate(lengths)]
if not lengths or min(lengths) == 0:
    errors.append('a chain holds no flops')

for error in errors[:20]:
    print('ERROR', error)
if errors:
    sys.exit(1)
with open(lengths_file, 'w') as output:
    for length in lengths:
        output.write(f'{length:x}\n')
print(f'{len(lengths)} chains, {min(lengths)} to {max(lengths)} flops')
EOF
chain_count=$(wc -l < "$work/lengths.hex")

# SIMULATION
iverilog -V 2>&1 | head -1
iverilog -g2012 -o "$work/scan_flush.vvp" -s scan_flush_tb -DSCAN_DUT="$top" -Pscan_flush_tb.CHAINS="$chain_count" \
  "$repo/tests/scan_flush_tb.sv" "${models[@]}" "${netlists[@]}" > "$work/compile.log" 2>&1 \
  || { grep -E ': (error|syntax error)' "$work/compile.log" | head -20; fail "the netlist does not compile (log $work/compile.log)"; }
timeout 1800 vvp -n "$work/scan_flush.vvp" +lengths="$work/lengths.hex" > "$work/run.log" 2>&1
status=$?
grep -E '^(chain|ERROR|SCAN FLUSH)' "$work/run.log" | head -60
[ $status -eq 0 ] || fail "vvp exited with $status (log $work/run.log)"
grep -q '^SCAN FLUSH PASS' "$work/run.log" || fail "no verdict in $work/run.log"
exit 0
