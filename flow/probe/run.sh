#!/bin/sh
# Router memory probe: runs step 2 in OUT/NAME with the given environment
# (for example LD_PRELOAD=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2) at four
# threads, and samples the process's resident memory every 20 s into rss.txt.
# usage: flow/probe/run.sh OUT NAME [VAR=value ...]
out=$1; name=$2; shift 2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out/$name"
cd "$out/$name" || exit 1
ln -sf ../grt.odb grt.odb
env "$@" PROBE_OUT=. openroad -no_init -no_splash -threads ${PROBE_THREADS:-4} -exit "$here/drt.tcl" > drt.log 2>&1 &
pid=$!
while kill -0 $pid 2>/dev/null; do
  echo "$(date +%s) $(ps -o rss= -p $pid)" >> rss.txt
  sleep 20
done
