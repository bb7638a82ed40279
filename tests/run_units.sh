#!/usr/bin/env bash
# Builds and runs every unit bench in tests/unit with Verilator, four at a time. A bench that reads
# +period_ns runs at every clk_full period of PERIOD_NS (1.0 ns by default), the others once.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${UNIT_BUILD:-$root/build/units}
periods=${PERIOD_NS:-1.0}
cd "$root"
mkdir -p "$build"

# A bench ends with a line "BENCH PASS" or "PASS name"; any FAIL line or a nonzero exit fails it.
run_passed() {
  local log=$1
  shift
  timeout 300 "$@" +verilator+seed+1 > "$log" 2>&1 \
    && grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1 | grep -qE '^(BENCH PASS|PASS )' \
    && ! grep -qE '(^|[^A-Za-z])FAIL' "$log"
}

run_one() {
  local bench=$1
  local name
  name=$(basename "$bench" .sv)
  local folder="$build/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  # Split C functions can leave a fork's join without its counter in a long initial block (ring_tb)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --output-split-cfuncs 0 \
       --top-module "$name" -Mdir "$folder/obj" "$bench" rtl/*.v models/*.v > "$folder/build.log" 2>&1; then
    echo "$name fail (build)"
    return
  fi
  if ! grep -q 'period_ns' "$bench"; then
    if run_passed "$folder/run.log" "$folder/obj/V$name"; then
      echo "$name pass"
    else
      echo "$name fail (run, see $folder/run.log)"
    fi
    return
  fi
  local period
  for period in $periods; do
    if run_passed "$folder/run_${period}ns.log" "$folder/obj/V$name" +period_ns="$period"; then
      echo "$name at $period ns pass"
    else
      echo "$name at $period ns fail (run, see $folder/run_${period}ns.log)"
    fi
  done
}
export -f run_one run_passed
export build periods

benches=$(ls tests/unit/*_tb.sv)
if [ -z "$benches" ]; then
  echo "no unit benches"
  echo "0 passed, 1 failed"
  exit 1
fi
results=$(printf '%s\n' $benches | xargs -P 4 -I{} bash -c 'run_one {}')
echo "$results"
passed=$(echo "$results" | grep -c " pass$")
failed=$(echo "$results" | grep -vc " pass$")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
