#!/usr/bin/env bash
set -u

# A patched copy runs from the project's root with the design and sign-off configuration of its
# release (BENCH_ROOT, BENCH_DESIGN, BENCH_CONFIG); the switch check and macro models are its own.
here=$(cd "$(dirname "$0")/.." && pwd)
root=${BENCH_ROOT:-$here}
export BENCH_DESIGN=${BENCH_DESIGN:-design.json}
export BENCH_CONFIG=${BENCH_CONFIG:-signoff/gridasm.toml}
build=${BENCH_BUILD:-/var/cache/gridasm/bench/build}
# Each bench is built once and runs at every clk_full period of PERIOD_NS, with the logs of a period
# in a folder of its own.
read -r -a periods <<< "${PERIOD_NS:-1.0}"
cd "$root"
mkdir -p "$build"

mapfile -t sources < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ["BENCH_DESIGN"]))["files"]))')
# Benches: the main one from the design, then each [[extra_bench]] of the sign-off configuration and
# of the files it includes.
mapfile -t benches < <(python3 - <<'PYTHON'
import json
import os
import tomllib
design = json.load(open(os.environ["BENCH_DESIGN"]))
bench = design["bench"]
print(bench["top"] + "|" + " ".join(bench["files"]) + "|" + ";".join(bench["plusargs"]))

def extra_benches(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        yield from extra_benches(name)
    yield from config.get("extra_bench", [])

for extra in extra_benches(os.environ["BENCH_CONFIG"]):
    print(extra["top"] + "|" + " ".join(extra["files"]) + "|" + ";".join(extra["plusargs"]))
PYTHON
)
if [ ${#sources[@]} -eq 0 ] || [ ${#benches[@]} -eq 0 ]; then
  echo "no sources or benches"
  echo "0 passed, 1 failed"
  exit 1
fi

declare -A period_passed period_failed
for period in "${periods[@]}"; do
  mkdir -p "$build/${period}ns"
  period_passed[$period]=0
  period_failed[$period]=0
done
# Every run here also has the switch check bound into the RTL's switch. Sign-off builds the benches
# without it, because it allows no bench to look inside the design.
for entry in "${benches[@]}"; do
  IFS='|' read -r top files plusargs <<< "$entry"
  IFS=';' read -r -a runs <<< "$plusargs"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module "$top" -Mdir "$build/$top" -j 4 \
       -DSWITCH_CASE_CHECK "$here/tb/switch_case_check.sv" $files "$here"/models/*.v "${sources[@]}" > "$build/$top.build.log" 2>&1; then
    grep -E '^%Error' "$build/$top.build.log" | head -20
    for period in "${periods[@]}"; do
      period_failed[$period]=$((period_failed[$period] + ${#runs[@]}))
    done
    continue
  fi
  for period in "${periods[@]}"; do
    for arguments in "${runs[@]}"; do
      name="$top:$(echo "$arguments" | tr -d '+' | tr ' ' ',')"
      log="$build/${period}ns/$(echo "$name" | tr ':' '_').log"
      start=$(date +%s%N)
      timeout 120 "$build/$top/V$top" $arguments +period_ns="$period" > "$log" 2>&1
      status=$?
      milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
      last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
      # A run must report the cycles that the switch check saw, so that one whose window never opened fails.
      switch=$(sed -n 's/^switch case check: idle enable 0 at \([0-9]*\) clk_full and \([0-9]*\) clk_eco cycles in \([0-9]*\) windows.*/\1 \2 \3/p' "$log" | tail -n 1)
      read -r full_checked eco_checked windows <<< "${switch:-0 0 0}"
      if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" \
         && [ "$full_checked" -gt 0 ] && [ "$eco_checked" -gt 0 ]; then
        period_passed[$period]=$((period_passed[$period] + 1))
        verdict=pass
      else
        period_failed[$period]=$((period_failed[$period] + 1))
        verdict=FAIL
      fi
      printf '%-7s %-36s %-4s %6d ms  switch %d/%d cycles %d windows  %s\n' "${period} ns" "$name" "$verdict" \
        "$milliseconds" "$full_checked" "$eco_checked" "$windows" \
        "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | tr '\n' ' ')"
    done
  done
done

passed=0
failed=0
for period in "${periods[@]}"; do
  echo "clk_full ${period} ns: ${period_passed[$period]} passed, ${period_failed[$period]} failed"
  passed=$((passed + period_passed[$period]))
  failed=$((failed + period_failed[$period]))
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
