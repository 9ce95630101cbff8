#!/bin/sh
# Builds the top-level bench with its latency tracker (GJU_DESIGN_PROBES) and
# runs every bench run of design.json on it. The tracker reads signals inside
# the design, so this build stays apart from the sign-off bench.
set -e
out=${1:-build/latency}
mkdir -p $out/runs
files=$(python3 flow/design_files.py design.json)

# The fault models act as the good ones unless a run names a faulty macro, as the bist_fault run does
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DGJU_DESIGN_PROBES --top-module gju_tb -Mdir $out/obj -o bench \
  models/faulty/fakeram_256x64.v models/faulty/fakeregfile_128x64.v $files tb/gju_tb.sv > $out/build.log 2>&1 \
  || { tail -40 $out/build.log; echo "LATENCY FAIL: bench did not build"; exit 1; }

python3 -c "
import json
for entry in json.load(open('design.json'))['bench']['plusargs']:
    print(entry)
" > $out/runs/list.txt
if [ ! -s $out/runs/list.txt ]; then
  echo "LATENCY FAIL: no bench runs in design.json"
  exit 1
fi

failed=0
count=0
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' =' ',_')
  count=$((count + 1))
  timeout 600 $out/obj/bench $args +period_ns=1 > $out/runs/$name.log 2>&1 || true
  if grep -q "BENCH PASS" $out/runs/$name.log; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-40s %-5s %s\n' "$name" "$result" "$(grep -h '^latency:' $out/runs/$name.log | head -n 1)"
done < $out/runs/list.txt

grep -h "FIGURE latency_max_cycles" $out/runs/*.log || { echo "LATENCY FAIL: no latency figure"; exit 1; }
if [ $failed -ne 0 ]; then
  echo "LATENCY FAIL: $failed of $count runs"
  exit 1
fi
echo "LATENCY PASS: $count runs"
