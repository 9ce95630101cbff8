#!/bin/sh
work=$1
name=$2
fault=$3
expect=$4
limit=$5
log=$work/$name.log
verdict=$work/$name.verdict

rm -f "$verdict"
if [ -n "$fault" ]; then
  set -- "+faulty_macro=$fault"
  wanted=1
else
  set --
  wanted=0
fi

# RUN
start=$(date +%s)
timeout "$limit" vvp -n "$work/bist.vvp" "+expect_fail=$expect" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
# The fault models print one FAULT line per faulty instance, so a name that
# matches no macro (or several) is caught here and not taken for a clean run.
faults=$(grep -c '^FAULT ' "$log")
result=$(grep -m 1 '^BIST_FAIL reads' "$log")
reason=""
if [ "$status" -eq 124 ]; then
  reason="timed out after $limit s"
elif [ "$status" -ne 0 ]; then
  reason="simulator exited with status $status"
elif ! grep -qx 'bench verdict: PASS' "$log"; then
  reason="no bench verdict in $log"
elif [ "$faults" -ne "$wanted" ]; then
  reason="$faults faulty instances, expected $wanted"
fi

if [ -z "$reason" ]; then
  echo "BIST NETLIST PASS $name: ${fault:-no fault}, $result, $seconds s" | tee "$verdict"
else
  grep -E '^(ERROR|FATAL)' "$log" | head -n 5
  echo "BIST NETLIST FAIL $name: ${fault:-no fault}, $reason, $seconds s" | tee "$verdict"
fi
