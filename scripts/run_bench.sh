#!/usr/bin/env bash
# Build the testbench once with the quiet memory and cell models, then run
# every run that design.json lists. Prints one line per run and a summary.
set -euo pipefail
out=${1:-build/bench}
mkdir -p "$out"

readarray -t rtl < rtl/files.f
readarray -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
readarray -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -O2 --Mdir "$out/obj" --top-module tb_ofe \
  -o bench tb/models/*.v "${rtl[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "bench build failed"; exit 1; }

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -c 'A-Za-z0-9=+_-' '_')
  start=$(date +%s.%N)
  set +e
  (cd . && timeout 300 "$out/obj/bench" $run +period_ns=$period) > "$out/$name.log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -1 "$out/$name.log")
  if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/$name.log"; then
    passed=$((passed + 1))
    printf 'PASS %-40s %6.1f s  %s\n' "$run" "$seconds" "$(grep -h '^FIGURE' "$out/$name.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf 'FAIL %-40s %6.1f s  see %s\n' "$run" "$seconds" "$out/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
