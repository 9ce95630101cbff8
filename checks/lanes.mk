# BENCH AT TWO AND FOUR LANES
# RTL names another RTL folder for both builds, for example
# make bench-lanes RTL=path/to/rtl
RTL ?= rtl

.PHONY: bench-lanes

bench-lanes:
	RTL=$(RTL) sh scripts/bench_lanes.sh
