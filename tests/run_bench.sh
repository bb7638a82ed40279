#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/gridasm/bench/build}
period=${PERIOD_NS:-1.0}
cd "$root"
mkdir -p "$build"

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
# Benches: the main one from design.json, then each [[extra_bench]] of the sign-off configuration.
mapfile -t benches < <(python3 - <<'PYTHON'
import json
import tomllib
design = json.load(open("design.json"))
bench = design["bench"]
print(bench["top"] + "|" + " ".join(bench["files"]) + "|" + ";".join(bench["plusargs"]))
with open("signoff/gridasm.toml", "rb") as handle:
    config = tomllib.load(handle)
for extra in config.get("extra_bench", []):
    print(extra["top"] + "|" + " ".join(extra["files"]) + "|" + ";".join(extra["plusargs"]))
PYTHON
)
if [ ${#sources[@]} -eq 0 ] || [ ${#benches[@]} -eq 0 ]; then
  echo "no sources or benches"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for entry in "${benches[@]}"; do
  IFS='|' read -r top files plusargs <<< "$entry"
  IFS=';' read -r -a runs <<< "$plusargs"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module "$top" -Mdir "$build/$top" -j 4 \
       $files models/*.v "${sources[@]}" > "$build/$top.build.log" 2>&1; then
    grep -E '^%Error' "$build/$top.build.log" | head -20
    failed=$((failed + ${#runs[@]}))
    continue
  fi
  for arguments in "${runs[@]}"; do
    name="$top:$(echo "$arguments" | tr -d '+' | tr ' ' ',')"
    log="$build/$(echo "$name" | tr ':' '_').log"
    start=$(date +%s%N)
    timeout 120 "$build/$top/V$top" $arguments +period_ns="$period" > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      verdict=pass
    else
      failed=$((failed + 1))
      verdict=FAIL
    fi
    printf '%-36s %-4s %6d ms  %s\n' "$name" "$verdict" "$milliseconds" "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | tr '\n' ' ')"
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
