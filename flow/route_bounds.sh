#!/bin/sh
# Usage: flow/route_bounds.sh RESULTS LOGS OBJECTS PASSES BOUNDS MAKE_COMMAND...
# Repairs what the first call of detailed routing left, in bounds of PASSES
# router iterations. Bound n runs the flow's own routing step in a variant of its own
# (boundn), whose input is the routed database of bound n-1 (or of the first
# call), so every bound writes a database and a stopped run resumes at the
# first bound without one. The router keeps the wiring it reads and repairs
# from there, but each bound starts its iteration schedule again.
# When a bound ends with no violation, or the last bound has run, its
# database replaces base/5_2_route.odb, and the first call's is kept as
# base/5_2_route_first.odb until global routing runs again.
set -e
results=$1 logs=$2 objects=$3 passes=$4 bounds=$5
shift 5

base=$results/base
if [ ! -f "$base/5_2_route_first.odb" ] || [ "$base/5_1_grt.odb" -nt "$base/5_2_route_first.odb" ]; then
  [ -f "$base/5_2_route.odb" ] || { echo "route_bounds: $base/5_2_route.odb is missing"; exit 1; }
  cp -p "$base/5_2_route.odb" "$base/5_2_route_first.odb"
fi

input=$base/5_2_route_first.odb
first=$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' "$logs/base/5_2_route.log" | tail -n 1)
if [ "$first" = "0" ]; then
  echo "route_bounds: the first call ends with no violation"
  exit 0
fi
bound=1
last=""
while [ "$bound" -le "$bounds" ]; do
  variant=bound$bound
  output=$results/$variant/5_2_route.odb
  log=$logs/$variant/5_2_route.log
  if [ -f "$output" ] && [ "$output" -nt "$input" ] && [ -f "$log" ]; then
    echo "route_bounds: $variant is done"
  else
    rm -rf "$results/$variant" "$logs/$variant"
    mkdir -p "$results/$variant" "$logs/$variant" "$objects/$variant"
    cp -p "$input" "$results/$variant/5_1_grt.odb"
    cp -p "$base/5_1_grt.sdc" "$results/$variant/5_1_grt.sdc"
    cp -rp "$objects/base/." "$objects/$variant/"
    "$@" FLOW_VARIANT=$variant DETAILED_ROUTE_END_ITERATION=$passes do-5_2_route
  fi
  violations=$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' "$log" | tail -n 1)
  if [ -z "$violations" ]; then
    echo "route_bounds: no violation count in $log"
    exit 1
  fi
  echo "route_bounds: $variant ends with $violations violations"
  last=$output
  input=$output
  if [ "$violations" -eq 0 ]; then
    break
  fi
  bound=$((bound + 1))
done

if [ -z "$last" ]; then
  echo "route_bounds: no bound run, the first call's database stays"
  exit 0
fi
cp -p "$last" "$base/5_2_route.odb"
echo "route_bounds: $last is the routed database"
