#!/bin/sh
# OpenROAD for detailed routing and the stages after it, with jemalloc as its
# memory allocator. Under the C library's allocator the router's first pass
# kept the memory of every finished batch of work and reached 48.9 GB on this
# block; under jemalloc the same pass hands it back between batches
# (runs/route-third.rst). The routing it produces is the same.
lib=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2
if [ ! -r "$lib" ]; then
  echo "flow/openroad_route.sh: $lib is missing (Debian package libjemalloc2)" >&2
  exit 1
fi
LD_PRELOAD=$lib exec openroad "$@"
