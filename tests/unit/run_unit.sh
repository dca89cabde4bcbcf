#!/usr/bin/env bash
# Unit testbench runner

set -u
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/unit/run_unit.sh [--exhaustive] [--keep-vectors] [bench ...]"
  echo "benches: ${all_benches[*]}"
}

# Longest builds first, so the four slots stay busy to the end
all_benches=(salon_itu_smoke tri_isect omm_decode hit_commit fp32_edge fp32_mul
             fp_divider box_node box_node_lanes2 fp32_add)
slots=4
exhaustive=0
keep_vectors=0
benches=()
for argument in "$@"; do
  case $argument in
    --exhaustive) exhaustive=1 ;;
    --keep-vectors) keep_vectors=1 ;;
    -h|--help) usage; exit 0 ;;
    -*) echo "unknown option $argument"; usage; exit 2 ;;
    *)
      if [[ " ${all_benches[*]} " != *" $argument "* ]]; then
        echo "unknown bench $argument"
        usage
        exit 2
      fi
      benches+=("$argument")
      ;;
  esac
done
if [ ${#benches[@]} -eq 0 ]; then
  benches=("${all_benches[@]}")
fi

for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Write a bench's plusargs and, unless told to keep them, its vectors
prepare() {
  local bench=$1
  local folder=$2
  local vectors=$folder/vectors.hex
  local generator=()
  case $bench in
    fp_divider) generator=(gen_divider_vectors.py) ;;
    box_node|box_node_lanes2) generator=(gen_box_vectors.py) ;;
    omm_decode) generator=(gen_omm_vectors.py); vectors=$folder/vectors.txt ;;
    fp32_add|fp32_mul|fp32_edge) generator=(gen_fp32_vectors.py ${bench#fp32_}) ;;
    tri_isect) generator=(gen_tri_vectors.py) ;;
  esac
  : > $folder/plusargs
  if [ ${#generator[@]} -eq 0 ]; then
    return 0
  fi

  echo "+vectors=$vectors" > $folder/plusargs
  if [ $bench = fp_divider ] && [ $exhaustive -eq 1 ]; then
    echo "+exhaustive" >> $folder/plusargs
  fi
  if [ $keep_vectors -eq 1 ]; then
    echo "$bench: keeping $vectors"
    return 0
  fi
  echo "$bench: writing vectors"
  python3 tests/unit/"${generator[@]}" $vectors > $folder/vectors.log 2>&1
}

# Generate, build and run one bench, leaving its verdict in the folder
run_bench() {
  local bench=$1
  local folder=build/unit/$bench
  local top=${bench%_lanes2}_tb
  local parameters=()
  local start=$(date +%s)
  if [ $bench = box_node_lanes2 ]; then
    parameters=(-GBOX_LANES=2)
  fi
  mkdir -p $folder
  rm -f $folder/verdict $folder/run.log

  if ! prepare $bench $folder; then
    echo "vectors, see $folder/vectors.log" > $folder/verdict
    echo "$bench: vector generation failed"
    return
  fi

  # Build with light C++ optimization, because compile time dominates every bench
  echo "$bench: building"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 1 \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
      --top-module $top "${parameters[@]}" -Mdir $folder/obj -o sim \
      -y rtl -y tb/models rtl/salon_pkg.sv tests/unit/$top.sv > $folder/build.log 2>&1; then
    echo "build, see $folder/build.log" > $folder/verdict
    echo "$bench: build failed"
    return
  fi

  echo "$bench: running"
  local limit=300
  if [ $exhaustive -eq 1 ]; then
    limit=3600
  fi
  timeout $limit $folder/obj/sim $(cat $folder/plusargs) > $folder/run.log 2>&1
  local status=$?

  # A bench passes only with a zero exit, its own PASS line and no FAIL line
  if [ $status -eq 124 ]; then
    echo "timeout after $limit s, see $folder/run.log" > $folder/verdict
  elif [ $status -ne 0 ]; then
    echo "exit $status, see $folder/run.log" > $folder/verdict
  elif grep -qw FAIL $folder/run.log || ! grep -qw PASS $folder/run.log; then
    echo "no PASS verdict, see $folder/run.log" > $folder/verdict
  else
    echo "PASS" > $folder/verdict
  fi
  echo "$bench: finished in $(($(date +%s) - start)) s"
  grep -m 3 -E -w "FAIL|ERROR|%Error|mismatch" $folder/run.log | sed "s/^/$bench: /"
}

# Run the benches, at most four at a time
echo "running ${#benches[@]} unit benches on $slots slots into build/unit"
start=$SECONDS
running=0
for bench in "${benches[@]}"; do
  if [ $running -ge $slots ]; then
    wait -n
    running=$((running - 1))
  fi
  run_bench $bench &
  running=$((running + 1))
done
wait

# Report one line per bench
passed=0
failed=0
echo
for bench in "${benches[@]}"; do
  verdict=$(cat build/unit/$bench/verdict 2>/dev/null || echo "no verdict")
  if [ "$verdict" = PASS ]; then
    printf "PASS  %s\n" $bench
    passed=$((passed + 1))
  else
    printf "FAIL  %s (%s)\n" $bench "$verdict"
    failed=$((failed + 1))
  fi
done
echo "unit benches took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
