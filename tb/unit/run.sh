#!/bin/sh
# Unit benches: tb/unit/run.sh [unit ...], every tb/unit/*_tb.sv when none is named.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

if [ $# -gt 0 ]; then
  units="$*"
else
  units=$(ls tb/unit/*_tb.sv | sed 's#tb/unit/##; s#_tb\.sv##')
fi

failed=""

for unit in $units; do
  bench=tb/unit/${unit}_tb.sv
  if [ ! -f "$bench" ]; then
    echo "$unit: no bench $bench"
    failed="$failed $unit"
    continue
  fi

  # Benches with a LANES parameter run at 4 lanes and are also built at 2.
  lanes=4
  if grep -q "parameter LANES" "$bench"; then
    lanes="4 2"
  fi

  # The SRAM wrapper benches take their faulty macro models first.
  search="-y rtl -y models"
  if grep -q "faulty" "$bench"; then
    search="-y models/faulty $search"
  fi

  for count in $lanes; do
    folder=build/unit/$unit/lanes$count
    mkdir -p "$folder"
    parameter=""
    if [ "$lanes" != 4 ]; then
      parameter="-GLANES=$count"
    fi
    # shellcheck disable=SC2086
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $search \
         --top-module "${unit}_tb" $parameter -Mdir "$folder" -o "${unit}_tb" "$bench" \
         > "$folder/build.log" 2>&1; then
      tail -n 20 "$folder/build.log"
      echo "$unit: build failed at LANES=$count"
      failed="$failed $unit"
      continue 2
    fi
  done

  # The SRAM wrapper benches name the instance that their faulty model breaks.
  plusargs="+seed=1"
  case $unit in
    sram_run_store|sram_staging) plusargs="$plusargs +faulty_macro=u_bad.u_macro" ;;
  esac

  folder=build/unit/$unit/lanes4
  start=$(date +%s)
  # shellcheck disable=SC2086
  "$folder/${unit}_tb" $plusargs > "$folder/run1.log" 2>&1
  status=$?
  # The merge tree bench draws the stimulus of the level-B cycle model, whose trace must match line for line.
  if [ $status -eq 0 ] && [ "$unit" = gju_merge_tree ]; then
    python3 model/level_b_schedule.py --lanes 4 --compare "$folder/run1.log" > "$folder/compare.log" 2>&1 \
      || { tail -n 5 "$folder/compare.log"; status=1; }
  fi
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && grep -q "BENCH PASS" "$folder/run1.log" \
     && ! grep -q "BENCH FAIL\|%Error" "$folder/run1.log"; then
    echo "$unit: pass in $seconds s"
  else
    cat "$folder/run1.log"
    echo "$unit: fail"
    failed="$failed $unit"
  fi
done

if [ -n "$failed" ]; then
  echo "UNIT FAIL:$failed"
  exit 1
fi
echo "UNIT PASS"
