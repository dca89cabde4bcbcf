#!/usr/bin/env bash
# Scan shift check
#
# Usage: scripts/scan_shift.sh NETLIST CHAINS
# CHAINS has one line per chain: its index, its clock, then its flops from scan_in to scan_out.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
chain_file=${2:-}
chains=17
out_dir=build/checks/scan
cell_dir=build/checks/cells
stdcell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan: $*"
  echo "SCAN FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "$netlist" ] && [ -n "$chain_file" ] || fail "usage: scripts/scan_shift.sh NETLIST CHAINS"
[ -s "$netlist" ] || fail "cannot read netlist $netlist"
[ -s "$chain_file" ] || fail "cannot read chain list $chain_file"
mkdir -p "$out_dir" "$cell_dir" || fail "cannot create $out_dir"
models=(tb/models/*.sv)
[ -f "${models[0]}" ] || fail "no macro models in tb/models"

# List the netlist's instances with their cells
echo "scan: reading $netlist"
awk '
  match($0, /^[ \t]*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+[ \t]+/) {
    cell = $1
    name = $2
    sub(/^\\/, "", name)
    print name, cell
  }' "$netlist" > "$out_dir/instances.txt"
[ -s "$out_dir/instances.txt" ] || fail "no ASAP7 cells in $netlist"

# Check the chain list against the netlist: every chain once, every flop a scan flop, no flop twice
echo "scan: reading $chain_file"
awk -v chains="$chains" -v plusargs="$out_dir/plusargs.txt" '
  FNR == NR {
    cell[$1] = $2
    next
  }
  /^[ \t]*(#|$)/ {
    next
  }
  {
    index_value = $1
    if (index_value !~ /^[0-9]+$/ || index_value >= chains) {
      printf "scan: line %d: chain index %s is not 0 to %d\n", FNR, index_value, chains - 1
      bad++
      next
    }
    if (index_value in length_of) {
      printf "scan: chain %d is listed twice\n", index_value
      bad++
    }
    if ($2 != "clk" && $2 != "pclk") {
      printf "scan: chain %d: unknown clock %s\n", index_value, $2
      bad++
    }
    if (NF < 3) {
      printf "scan: chain %d has no flops\n", index_value
      bad++
    }
    length_of[index_value] = NF - 2
    clock_of[index_value] = $2
    for (field = 3; field <= NF; field++) {
      flop = $field
      if (!(flop in cell)) {
        if (missing++ < 5) printf "scan: chain %d: %s is not in the netlist\n", index_value, flop
      } else if (cell[flop] !~ /^SDF[HL]x[0-9]+_/) {
        if (unscanned++ < 5) printf "scan: chain %d: %s is a %s, not a scan flop\n", index_value, flop, cell[flop]
      }
      if (flop in seen) {
        printf "scan: %s is on chains %d and %d\n", flop, seen[flop], index_value
        bad++
      }
      seen[flop] = index_value
    }
  }
  END {
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in length_of)) {
        printf "scan: chain %d is missing from the list\n", chain
        bad++
      } else {
        printf "+length%d=%d +clock%d=%s\n", chain, length_of[chain], chain, clock_of[chain] > plusargs
        total += length_of[chain]
        listed++
      }
    }
    printf "scan: %d flops on %d chains\n", total, listed
    if (missing + unscanned + bad > 0) exit 1
  }' "$out_dir/instances.txt" "$chain_file" || fail "chain list does not match the netlist"

# Build LVT and SLVT cell models from the kit's RVT ones
echo "scan: building cell models in $cell_dir"
source scripts/cell_models.sh || fail "cannot read scripts/cell_models.sh"
make_cell_models "$cell_dir" "$stdcell_dir" || fail "cannot build cell models from $stdcell_dir"

# Compile and shift
echo "scan: compiling $netlist with Icarus"
iverilog -g2012 -o "$out_dir/scan.vvp" -s scan_shift_tb \
    "$cell_dir/asap7_L.v" "$cell_dir/asap7_SL.v" "${models[@]}" "$netlist" tb/scan_shift_tb.sv \
    > "$out_dir/compile.log" 2>&1 \
  || { grep -m 5 -E "error|sorry" "$out_dir/compile.log" | sed 's/^/scan:   /'; fail "cannot compile $netlist"; }
echo "scan: simulating the shift"
mapfile -t plusargs < <(tr ' ' '\n' < "$out_dir/plusargs.txt")
vvp -n "$out_dir/scan.vvp" "${plusargs[@]}" > "$out_dir/shift.log" 2>&1
grep -v -E "^(VCD|.*\\\$finish called)" "$out_dir/shift.log" | grep -v -E "^SCAN (PASS|FAIL)$"
result=$(grep -E "^SCAN (PASS|FAIL)$" "$out_dir/shift.log" | tail -1)
[ -n "$result" ] || fail "simulation ended without a result, see $out_dir/shift.log"
echo "$result"
[ "$result" = "SCAN PASS" ]
