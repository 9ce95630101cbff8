#!/bin/sh
cd "$(dirname "$0")/.." || exit 1
rtl=${RTL:-rtl}
rtl=${rtl%/}
if [ "$rtl" = rtl ]; then
  out=build/bench-lanes/rtl
else
  out=build/bench-lanes/$(echo "$rtl" | sed 's,^/,,' | tr '/.' '__')
fi
limit=300

fail() {
  echo "BENCH-LANES FAIL: $1"
  exit 1
}

# TOOLS AND SOURCES
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not on PATH"
done
[ -f "$rtl/gju.v" ] || fail "no gju.v in $rtl"
rtl_files=$(python3 flow/design_files.py design.json) || fail "no RTL files in design.json"
bench_files=$(python3 -c "
import json
print(' '.join(json.load(open('design.json'))['bench']['files']))
") || fail "no bench files in design.json"
for file in $(python3 -c "
import json
print(' '.join(json.load(open('design.json'))['bench']['data']))
") $bench_files; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out/runs"

# FOUR-LANE COPY
# Only the default of LANES in gju.v changes. A default written in any other
# way must stop the run, or both builds would be of one lane count.
mkdir -p "$out/rtl4"
cp -R "$rtl/." "$out/rtl4/" || fail "cannot copy $rtl"
found=$(grep -o 'parameter LANES = 2' "$out/rtl4/gju.v" | wc -l)
[ "$found" -eq 1 ] || fail "$rtl/gju.v has $found defaults 'parameter LANES = 2', expected exactly one"
sed -i 's/parameter LANES = 2/parameter LANES = 4/' "$out/rtl4/gju.v"
[ "$(grep -o 'parameter LANES = 4' "$out/rtl4/gju.v" | wc -l)" -eq 1 ] || fail "LANES default not set to 4 in the copy"

# BUILDS
# As the sign-off bench is built. The fault models lead and stand in for the
# good ones unless a run names a faulty macro.
models=$(echo $bench_files | tr ' ' '\n' | grep -v '^tb/gju_tb.sv$' | tr '\n' ' ')
build() {
  lanes=$1
  folder=$2
  files=""
  for file in $rtl_files; do
    file=$folder/${file#rtl/}
    [ -f "$file" ] || fail "$file not found"
    files="$files $file"
  done
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module gju_tb -Mdir "$out/lanes$lanes" -o bench \
    $models $files tb/gju_tb.sv > "$out/build_lanes$lanes.log" 2>&1 \
    || { tail -n 20 "$out/build_lanes$lanes.log"; fail "bench at $lanes lanes did not build"; }
  [ -x "$out/lanes$lanes/bench" ] || fail "no bench program at $lanes lanes"
  echo "built the bench at $lanes lanes from $folder"
}

verilator --version
build 2 "$rtl"
build 4 "$out/rtl4"

# RUN LIST
python3 -c "
import json
for entry in json.load(open('design.json'))['bench']['plusargs']:
    print(entry)
" > "$out/runs/design.txt"
[ -s "$out/runs/design.txt" ] || fail "no bench runs in design.json"
: > "$out/runs/list.txt"
for lanes in 2 4; do
  echo "$lanes +test=short_runs +seed=21" >> "$out/runs/list.txt"
  echo "$lanes +test=shuffled_chunks +seed=22" >> "$out/runs/list.txt"
done

# Every run of design.json passes at four lanes, so all of them run here
sed 's/^/4 /' "$out/runs/design.txt" >> "$out/runs/list.txt"

# RUNS
failed=0
count=0
while read -r lanes args; do
  name=lanes${lanes}_$(echo "$args" | tr -d '+' | tr ' =' '_-')
  log=$out/runs/$name.log
  count=$((count + 1))
  timeout $limit "$out/lanes$lanes/bench" $args > "$log" 2>&1 < /dev/null
  status=$?

  # A run passes on a last line of BENCH PASS with no failure or simulator error anywhere. The lines that
  # Verilator prints after $finish do not count as the last line.
  last=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )' "$log" | tail -n 1)
  result=pass
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e '^BENCH FAIL' -e '%Error' "$log"; then
    result=FAIL
  fi

  # The pace tests give their figure with the lane count that the bench read from ID
  figure=$(grep -m 1 -E '^(short_runs|shuffled_chunks): [0-9]+ lanes,' "$log" | sed 's/^[a-z_]*: //')
  case "$args" in
    *test=short_runs*|*test=shuffled_chunks*)
      case "$figure" in
        "$lanes lanes,"*) ;;
        *) result=FAIL; figure="no figure at $lanes lanes${figure:+, got $figure}" ;;
      esac ;;
    *)
      figure=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ') ;;
  esac
  [ $status -eq 124 ] && figure="timed out after $limit s"
  [ "$result" = pass ] || failed=$((failed + 1))
  printf '%-8s %-58s %-5s %s\n' "lanes $lanes" "$args" "$result" "$figure"
done < "$out/runs/list.txt"

if [ $failed -ne 0 ]; then
  echo "BENCH-LANES FAIL: $failed of $count runs, RTL from $rtl, logs in $out/runs"
  exit 1
fi
echo "BENCH-LANES PASS: $count runs, RTL from $rtl"
