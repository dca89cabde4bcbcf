#!/usr/bin/env bash
# Four-state reset check
#
# Usage: scripts/four_state_reset.sh [NETLIST]
# Without NETLIST the RTL from design.json is simulated, with it the gate netlist.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
design_json=${DESIGN_JSON:-design.json}
out_dir=build/checks/four_state
cell_dir=build/checks/cells
stdcell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "four-state: $*"
  echo "FOUR-STATE FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$design_json" ] || fail "cannot read $design_json"
mkdir -p "$out_dir" "$cell_dir" || fail "cannot create $out_dir"
models=(tb/models/*.sv)
[ -f "${models[0]}" ] || fail "no macro models in tb/models"

# LVT and SLVT cell models from the kit's RVT ones, for a netlist
source scripts/cell_models.sh || fail "cannot read scripts/cell_models.sh"

if [ -z "$netlist" ]; then
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
  [ "${#sources[@]}" -gt 0 ] || fail "no RTL files in $design_json"
  for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "cannot read $file"
  done
  top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")

  # Compile the RTL as written
  echo "four-state: compiling the RTL of $top (${#sources[@]} files) with Icarus"
  if iverilog -g2012 -gno-assertions -o "$out_dir/rtl.vvp" -s four_state_tb \
      "${sources[@]}" "${models[@]}" tb/four_state_tb.sv > "$out_dir/compile_rtl.log" 2>&1; then
    echo "four-state: simulating the RTL as written"
  else
    grep -m 3 -E "error|sorry" "$out_dir/compile_rtl.log" | sed 's/^/four-state:   /'

    # Convert the RTL to plain Verilog where Icarus cannot parse it.
    # Only proc runs, so undefined values stay as written; the converted muxes are more pessimistic about X than the RTL's if statements.
    echo "four-state: Icarus cannot parse the RTL; converting it with yosys read_slang into $out_dir/rtl_converted.v"
    yosys -q -l "$out_dir/convert.log" -p "read_slang --top $top --ignore-assertions ${sources[*]} ${models[*]}; \
      hierarchy -top $top; proc; write_verilog -noattr $out_dir/rtl_converted.v" > /dev/null 2>&1 \
      || { grep -m 5 -E "error|ERROR" "$out_dir/convert.log" | sed 's/^/four-state:   /'; fail "RTL conversion failed"; }
    iverilog -g2012 -o "$out_dir/rtl.vvp" -s four_state_tb \
        "$out_dir/rtl_converted.v" tb/four_state_tb.sv > "$out_dir/compile_rtl.log" 2>&1 \
      || { grep -m 5 -E "error|sorry" "$out_dir/compile_rtl.log" | sed 's/^/four-state:   /'; fail "cannot compile the converted RTL"; }
    echo "four-state: simulating the converted RTL"
  fi
  image=$out_dir/rtl.vvp
  log=$out_dir/rtl.log
else
  [ -s "$netlist" ] || fail "cannot read netlist $netlist"

  # Compile the netlist with the cell and macro models
  echo "four-state: building cell models in $cell_dir"
  make_cell_models "$cell_dir" "$stdcell_dir" || fail "cannot build cell models from $stdcell_dir"
  echo "four-state: compiling $netlist with Icarus"
  iverilog -g2012 -o "$out_dir/netlist.vvp" -s four_state_tb \
      "$cell_dir/asap7_L.v" "$cell_dir/asap7_SL.v" "${models[@]}" "$netlist" tb/four_state_tb.sv \
      > "$out_dir/compile_netlist.log" 2>&1 \
    || { grep -m 5 -E "error|sorry" "$out_dir/compile_netlist.log" | sed 's/^/four-state:   /'; fail "cannot compile $netlist"; }
  echo "four-state: simulating the netlist"
  image=$out_dir/netlist.vvp
  log=$out_dir/netlist.log
fi

# Run and judge the testbench's last line
vvp -n "$image" > "$log" 2>&1
grep "^four-state:" "$log"
result=$(grep -E "^FOUR-STATE (PASS|FAIL)$" "$log" | tail -1)
[ -n "$result" ] || fail "simulation ended without a result, see $log"
echo "$result"
[ "$result" = "FOUR-STATE PASS" ]
