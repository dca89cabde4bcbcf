#!/usr/bin/env bash
# Own checks on broken inputs

set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"

quick=0
case "${1:-}" in
  "") ;;
  --quick) quick=1 ;;
  *) echo "usage: tests/own_checks/run_bad_inputs.sh [--quick]"; exit 2 ;;
esac

# Take the good inputs from the flow folder: the placed database after repair, the tree
# database, and the final netlist with its chain list
flow=$repo/${FLOW_DIR:-build/flow}
build=${OWN_BAD_DIR:-$repo/build/own_bad}
good_db=${GOOD_DB:-$flow/place_repair.odb}
good_cts=${GOOD_CTS_DB:-$flow/cts.odb}
good_netlist=${GOOD_NETLIST:-$flow/final.v}
good_chains=${GOOD_CHAINS:-$flow/scan_chains.txt}
here=tests/own_checks

export THREADS=1
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export FLOW_DIR=$build/good

failed=0
summary=()
skipped=()

harness_fail() {
  echo "harness: $*"
  echo "OWN CHECKS ON BAD INPUTS: HARNESS FAIL"
  exit 1
}

# Check the tools and the good inputs
for tool in openroad iverilog vvp yosys python3 awk sed; do
  command -v "$tool" > /dev/null || harness_fail "$tool not found"
done
for file in "$good_db" "$(dirname "$good_db")/outline.tcl" "$good_cts" "$good_netlist" "$good_chains" \
            flow/sdc/func.sdc flow/sdc/shift.sdc; do
  [ -s "$file" ] || harness_fail "cannot read $file"
done
mkdir -p "$build" || harness_fail "cannot create $build"

# Link the good inputs into the build folder, so that reports written beside a database land there
mkdir -p "$build/good"
ln -sfn "$good_db" "$build/good/place.odb"
ln -sfn "$(dirname "$good_db")/outline.tcl" "$build/good/outline.tcl"
mkdir -p "$build/good_cts"
ln -sfn "$good_cts" "$build/good_cts/cts.odb"

# Make a root for each simulation: the checks write into build/checks of their root,
# and the background shift simulation must not share that folder with the foreground ones.
make_root() {
  local root=$1 item
  mkdir -p "$root/build" || return 1
  for item in scripts tb design.json; do
    ln -sfn "$repo/$item" "$root/$item" || return 1
  done
}
make_root "$build/root" || harness_fail "cannot make $build/root"
make_root "$build/root_slow" || harness_fail "cannot make $build/root_slow"

# Record one result line and its time
record() {
  local line=$1 seconds=$2
  echo "$line"
  summary+=("$(printf '%-110s %6ds' "$line" "$seconds")")
}

# Judge a run on a bad input: it must exit non-zero and print both the check's FAIL line and the rule's
judge_bad() {
  local check=$1 what=$2 log=$3 status=$4 verdict=$5 rule=$6 seconds=$7
  if [ "$status" -eq 0 ]; then
    record "bad-input $check: PASSED ON A BAD INPUT ($what)" "$seconds"
    grep -E "PASS" "$log" | tail -1 | sed 's/^/  /'
    failed=1
  elif grep -qE "$verdict" "$log" && grep -qE "$rule" "$log"; then
    record "bad-input $check: FAILED AS REQUIRED ($what)" "$seconds"
    grep -E "$rule" "$log" | head -2 | cut -c1-160 | sed 's/^/  /'
  elif grep -qE "$verdict" "$log"; then
    record "bad-input $check: FAILED ON ANOTHER RULE ($what)" "$seconds"
    grep -E "FAIL" "$log" | head -3 | cut -c1-160 | sed 's/^/  /'
    failed=1
  else
    record "bad-input $check: COULD NOT RUN (exit $status without its FAIL line, see $log)" "$seconds"
    tail -3 "$log" | sed 's/^/  /'
    failed=1
  fi
}

# Judge a run on a good input. A failed rule is only shown, but a check that cannot read its inputs fails the harness.
judge_good() {
  local check=$1 log=$2 status=$3 pass=$4 verdict=$5 seconds=$6
  if [ "$status" -eq 0 ] && grep -qE "$pass" "$log"; then
    record "good-input $check: PASSED" "$seconds"
  elif grep -qE "^[a-z-]+: (cannot |.* not found$)" "$log"; then
    record "good-input $check: COULD NOT RUN ($(grep -E "^[a-z-]+: (cannot |.* not found$)" "$log" | head -1 | cut -c1-80))" "$seconds"
    failed=1
  elif [ "$status" -ne 0 ] && grep -qE "$verdict" "$log"; then
    record "good-input $check: FAILED ($(grep -vE "$verdict" "$log" | grep -E "^[a-z-]+: " | tail -1 | cut -c1-80))" "$seconds"
  else
    record "good-input $check: COULD NOT RUN (exit $status, see $log)" "$seconds"
    failed=1
  fi
}

# Run one Tcl check from the repository root, settings given as NAME=VALUE before the script
run_tcl_check() {
  local log=$1 script=$2
  shift 2
  env "$@" openroad -no_init -exit "scripts/$script.tcl" > "$log" 2>&1
}

# Write a broken copy of a database with break_db.tcl
break_db() {
  local kind=$1 source=$2 output=$3
  shift 3
  mkdir -p "$(dirname "$output")"
  rm -f "$output"
  [ -f "$(dirname "$source")/outline.tcl" ] && cp "$(dirname "$source")/outline.tcl" "$(dirname "$output")/"
  env BREAK="$kind" SOURCE_DB="$source" OUTPUT_DB="$output" "$@" \
    openroad -no_init -exit "$here/break_db.tcl" > "$output.log" 2>&1 && [ -s "$output" ] \
    && grep "^break-db:" "$output.log" | grep -v -E "reading|writing" | sed 's/^/  /'
}

# Run one Tcl check on a broken database
bad_tcl_case() {
  local check=$1 kind=$2 what=$3 verdict=$4 rule=$5 source=$6
  shift 6
  local dir=$build/$check.$kind start=$SECONDS status
  local output=$dir/$(basename "$source")
  echo "$check: breaking $(basename "$source") ($kind)"
  if ! break_db "$kind" "$source" "$output" "$@"; then
    record "bad-input $check: COULD NOT RUN (breaking the input failed, see $output.log)" $((SECONDS - start))
    tail -3 "$output.log" | sed 's/^/  /'
    failed=1
    return
  fi
  echo "$check: running on $output"
  run_tcl_check "$dir/check.log" "$check" CHECK_DB="$output" "$@"
  status=$?
  judge_bad "$check" "$what" "$dir/check.log" "$status" "$verdict" "$rule" $((SECONDS - start))
}

# Run one Tcl check on a good database
good_tcl_case() {
  local check=$1 pass=$2 verdict=$3 database=$4 start=$SECONDS status
  shift 4
  mkdir -p "$build/$check.good"
  echo "$check: running on the good input $database"
  run_tcl_check "$build/$check.good/check.log" "$check" CHECK_DB="$database" "$@"
  status=$?
  judge_good "$check" "$build/$check.good/check.log" "$status" "$pass" "$verdict" $((SECONDS - start))
}

# Start the shift simulation of a broken chain in the background, because it runs for about 25 minutes
slow_dir=$build/scan_shift.tied_input
slow_what="chain 5 broken in the middle, SI of its middle flop tied low"
if [ "$quick" -eq 0 ]; then
  mkdir -p "$slow_dir"
  rm -f "$slow_dir/status" "$slow_dir/seconds"
  echo "scan_shift: starting the shift of a broken chain in the background, log in $slow_dir/check.log"
  (
    start=$SECONDS
    if python3 "$here/break_netlist.py" tie-scan-input "$good_netlist" "$slow_dir/scan.v" \
        --chains "$good_chains" --chain 5 > "$slow_dir/break.log" 2>&1; then
      "$build/root_slow/scripts/scan_shift.sh" "$slow_dir/scan.v" "$good_chains" > "$slow_dir/check.log" 2>&1
      echo $? > "$slow_dir/status"
    else
      echo break > "$slow_dir/status"
    fi
    echo $((SECONDS - start)) > "$slow_dir/seconds"
  ) &
  slow_pid=$!
else
  skipped+=("bad-input scan_shift ($slow_what): the shift simulation takes about 25 minutes")
  echo "bad-input scan_shift: SKIPPED (--quick: $slow_what, the shift simulation takes about 25 minutes)"
fi

# Floorplan and scan rules
good_tcl_case check_floorplan "^floorplan check: all" "^floorplan check: [0-9]+ of" "$build/good/place.odb"
bad_tcl_case check_floorplan macro_turned "u_hit_rec macro turned to R180" \
  "^floorplan check: [0-9]+ of" "^FAIL macro_orientation" "$build/good/place.odb"
bad_tcl_case check_floorplan cell_in_notch "one logic cell moved into the notch" \
  "^floorplan check: [0-9]+ of" "^FAIL notch_empty +1 objects" "$build/good/place.odb"
bad_tcl_case check_floorplan wire_in_notch "one net wired on M3 into the notch" \
  "^floorplan check: [0-9]+ of" "^FAIL notch_empty +1 objects, first: [{]wire " "$build/good/place.odb"

# Region utilization
good_tcl_case region_utilization "^REGIONS PASS" "^REGIONS FAIL" "$build/good/place.odb"
bad_tcl_case region_utilization region_crowded "3000 um2 of north-band cells moved into the south centre" \
  "^REGIONS FAIL" "^south_centre .* FAIL$" "$build/good/place.odb"

# Intersector stage balance
good_tcl_case stage_report "^STAGE PASS" "^STAGE FAIL" "$build/good/place.odb"
bad_tcl_case stage_report stage_collapsed "stage 18 registers fed from their own outputs" \
  "^STAGE FAIL" "^18 .* FAIL$" "$build/good/place.odb" "BREAK_STAGE=u_tri_isect.*stage18_*"

# Intersector register fanout
good_tcl_case fanout_report "^FANOUT PASS" "^FANOUT FAIL" "$build/good/place.odb"
bad_tcl_case fanout_report register_loads "30 extra loads on u_tri_isect.stage15_product[0]_reg" \
  "^FANOUT FAIL" "^u_tri_isect\.stage15_product\[0\]_reg .* FAIL$" "$build/good/place.odb" \
  'BREAK_REGISTER=u_tri_isect.stage15_product\[0\]_reg'

# Threshold voltage mix
good_tcl_case vt_share "^VT PASS" "^VT FAIL" "$build/good/place.odb"
bad_tcl_case vt_share slvt_mass "LVT cells swapped to SLVT until 40% are SLVT" \
  "^VT FAIL" "^vt: rule: .* measured (3[2-9]|[4-9][0-9])\." "$build/good/place.odb"

# Clock tree
leaf_register="u_result_queue.u_port.out_valid_port_reg"
good_tcl_case clock_report "^CLOCK PASS" "^CLOCK FAIL" "$build/good_cts/cts.odb"
bad_tcl_case clock_report pclk_tree_removed "every pclk clock buffer removed" \
  "^CLOCK FAIL" "^clock: no clock tree on pclk" "$build/good_cts/cts.odb"
bad_tcl_case clock_report clk_leaf_delayed "clock pin of $leaf_register behind 10 extra BUFx2" \
  "^CLOCK FAIL" "^clock: .*outside the window" "$build/good_cts/cts.odb" "BREAK_REGISTER=$leaf_register"
for log in "$build/clock_report.good/check.log" "$build/clock_report.clk_leaf_delayed/check.log"; do
  echo "  clk flop arrivals in $(basename "$(dirname "$log")"):"
  grep -E "^clk +(ss|ff) +flops" "$log" 2> /dev/null | sed 's/^/    /'
done

# Constraints in both modes, then one output interface left without output delays
for mode in func shift; do
  start=$SECONDS
  mkdir -p "$build/check_constraints.$mode"
  ln -sfn "$good_db" "$build/check_constraints.$mode/place.odb"
  echo "check_constraints: running mode $mode on the good input"
  run_tcl_check "$build/check_constraints.$mode/check.log" check_constraints \
    SDC_MODE=$mode CHECK_DB="$build/check_constraints.$mode/place.odb"
  judge_good "check_constraints ($mode)" "$build/check_constraints.$mode/check.log" $? \
    "^constraint check for $mode: passed" "^constraint check for $mode: [0-9]+ failed" $((SECONDS - start))
done

start=$SECONDS
dir=$build/check_constraints.unconstrained
mkdir -p "$dir"
ln -sfn "$good_db" "$dir/place.odb"
echo "check_constraints: writing $dir/func.sdc with the L1 control outputs left out of the output delays"
sed 's/^\(set_output_delay .*\) \$l1_out$/\1 [get_ports {l1_req_data[*]}]/' flow/sdc/func.sdc > "$dir/func.sdc"
if [ "$(diff flow/sdc/func.sdc "$dir/func.sdc" | grep -c '^>')" -ne 2 ]; then
  record "bad-input check_constraints: COULD NOT RUN (the output delays of \$l1_out were not found in func.sdc)" $((SECONDS - start))
  failed=1
else
  diff flow/sdc/func.sdc "$dir/func.sdc" | grep '^>' | sed 's/^>/  /'
  run_tcl_check "$dir/check.log" check_constraints SDC_MODE=func CHECK_DB="$dir/place.odb" CHECK_SDC="$dir/func.sdc"
  judge_bad check_constraints "l1_req_valid and l1_rsp_ready without output delay" "$dir/check.log" $? \
    "^constraint check for func: [0-9]+ failed" "^FAIL check_setup" $((SECONDS - start))
  grep -E "l1_req_valid|l1_rsp_ready" "$dir/check_setup_func.rpt" 2> /dev/null | head -2 | sed 's/^/  /'
fi

# Scan shift: a chain list that names a flop the netlist lacks fails before the simulation
start=$SECONDS
dir=$build/scan_shift.missing_flop
mkdir -p "$dir"
echo "scan_shift: writing $dir/scan_chains.txt with one flop of chain 3 renamed"
awk '$1 == 3 { $10 = $10 "_lost" } { print }' "$good_chains" > "$dir/scan_chains.txt"
"$build/root/scripts/scan_shift.sh" "$good_netlist" "$dir/scan_chains.txt" > "$dir/check.log" 2>&1
judge_bad scan_shift "chain 3 lists a flop that is not in the netlist" "$dir/check.log" $? \
  "^SCAN FAIL$" "^scan: chain 3: .*_lost is not in the netlist" $((SECONDS - start))
record "good-input scan_shift: NOT RUN (the full shift of the good netlist takes about 25 minutes)" 0

# Four-state reset
start=$SECONDS
mkdir -p "$build/four_state_reset.good"
echo "four_state_reset: running on the good netlist"
"$build/root/scripts/four_state_reset.sh" "$good_netlist" > "$build/four_state_reset.good/check.log" 2>&1
judge_good four_state_reset "$build/four_state_reset.good/check.log" $? "^FOUR-STATE PASS$" "^FOUR-STATE FAIL$" \
  $((SECONDS - start))

start=$SECONDS
dir=$build/four_state_reset.held_register
mkdir -p "$dir"
reset_register="u_result_queue.u_port.out_valid_port_reg"
echo "four_state_reset: writing $dir/scan.v with $reset_register unreset"
if python3 "$here/break_netlist.py" hold-register "$good_netlist" "$dir/scan.v" --register "$reset_register" \
    > "$dir/break.log" 2>&1; then
  grep -v -E "instances in|wrote" "$dir/break.log" | sed 's/^/  /'
  "$build/root/scripts/four_state_reset.sh" "$dir/scan.v" > "$dir/check.log" 2>&1
  judge_bad four_state_reset "trv_res_valid register without reset, holding its value" "$dir/check.log" $? \
    "^FOUR-STATE FAIL$" "^four-state: at .*, trv_res_valid is x" $((SECONDS - start))
else
  record "bad-input four_state_reset: COULD NOT RUN (breaking the netlist failed, see $dir/break.log)" $((SECONDS - start))
  failed=1
fi

# Collect the background shift simulation
if [ "$quick" -eq 0 ]; then
  echo "scan_shift: waiting for the shift of the broken chain"
  wait "$slow_pid"
  status=$(cat "$slow_dir/status" 2> /dev/null || echo missing)
  seconds=$(cat "$slow_dir/seconds" 2> /dev/null || echo 0)
  if [ "$status" = break ] || [ "$status" = missing ]; then
    record "bad-input scan_shift: COULD NOT RUN (breaking the netlist failed, see $slow_dir/break.log)" "$seconds"
    failed=1
  else
    grep -v -E "instances in|wrote" "$slow_dir/break.log" | sed 's/^/  /'
    judge_bad scan_shift "$slow_what" "$slow_dir/check.log" "$status" \
      "^SCAN FAIL$" "^scan: chain 5 does not follow its input" "$seconds"
  fi
fi

# Summary
echo
echo "summary (item, time):"
printf '  %s\n' "${summary[@]}"
if [ "${#skipped[@]}" -gt 0 ]; then
  echo "skipped with --quick:"
  for item in "${skipped[@]}"; do
    echo "  SKIPPED $item"
  done
fi
if [ "$failed" -ne 0 ]; then
  echo "OWN CHECKS ON BAD INPUTS: FAIL"
  exit 1
fi
echo "OWN CHECKS ON BAD INPUTS: PASS$([ "$quick" -eq 1 ] && echo " (quick, ${#skipped[@]} skipped)")"
exit 0
