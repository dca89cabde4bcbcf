#!/usr/bin/env bash
# Random-start assertion check
#
# Usage: scripts/random_start.sh (DESIGN_JSON, RANDOM_START_DIR and JOBS may be set)
set -uo pipefail
cd "$(dirname "$0")/.."

design_json=${DESIGN_JSON:-design.json}
out_dir=${RANDOM_START_DIR:-build/checks/random_start}
jobs=${JOBS:-4}
seeds=(1 2 3)
tests=("+test=box" "+test=anyhit" "+test=reset_edge")

fail() {
  echo "random-start: $*"
  echo "RANDOM-START FAIL"
  exit 1
}

# Check the tools and inputs
for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$design_json" ] || fail "cannot read $design_json"
mkdir -p "$out_dir" || fail "cannot create $out_dir"
models=(tb/models/*.sv)
[ -f "${models[0]}" ] || fail "no macro models in tb/models"

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json")
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design_json")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_json")
[ "${#sources[@]}" -gt 0 ] || fail "no RTL files in $design_json"
for file in "${sources[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "cannot read $file"
done
for test in "${tests[@]}"; do
  case_name=${test#+test=}
  [ "$case_name" = reset_edge ] && case_name=reset_main
  [ -f "tests/cases/$case_name.prog.hex" ] || fail "no case data for $test in tests/cases"
done

# Build the bench with every variable left to a random value at run time
echo "random-start: building $bench_top with $(verilator --version | head -1) (${#sources[@]} RTL files, assertions on)"
start=$SECONDS
verilator --binary --timing --assert --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -j "$jobs" --top-module "$bench_top" -Mdir "$out_dir/obj" \
    "${sources[@]}" "${models[@]}" "${bench[@]}" > "$out_dir/build.log" 2>&1 \
  || { grep -m 5 "%Error" "$out_dir/build.log" | sed 's/^/random-start:   /'; fail "build failed, see $out_dir/build.log"; }
image=$out_dir/obj/V$bench_top
[ -x "$image" ] || fail "no simulator image $image"
echo "random-start: built in $((SECONDS - start)) s"

# Run each test from random starts, with a few assertion failures let through to be listed
failed=0
runs=0
for seed in "${seeds[@]}"; do
  for test in "${tests[@]}"; do
    log=$out_dir/${test#+test=}.seed$seed.log
    runs=$((runs + 1))
    "$image" $test +period_ns="$period" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        +verilator+error+limit+10 < /dev/null > "$log" 2>&1
    status=$?
    verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -1)
    assertions=$(grep -c "Assertion failed" "$log")
    if ! grep -q "^bench: assertions on from the release of rst_n" "$log"; then
      echo "random-start: $test seed $seed: the bench did not report turning assertions on at the release"
      failed=$((failed + 1))
    elif [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$assertions" -ne 0 ]; then
      echo "random-start: $test seed $seed: ${verdict:-no verdict}, exit $status, $assertions assertion failures, see $log"
      grep -m 5 -E "Assertion failed|^ERROR" "$log" | sed 's/^/random-start:   /'
      failed=$((failed + 1))
    else
      echo "random-start: $test seed $seed: BENCH PASS, no assertion failed"
    fi
  done
done

echo "random-start: $((runs - failed)) of $runs runs passed in $((SECONDS - start)) s"
if [ "$failed" -ne 0 ]; then
  echo "RANDOM-START FAIL"
  exit 1
fi
echo "RANDOM-START PASS"
