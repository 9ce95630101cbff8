# PROJECT TARGETS
# Targets that the sign-off command does not measure, judged against
# checks/targets/targets.toml. Each input can be given on the command line.
ODB           ?= build/flow/results/asap7/gju/base/6_final.odb
FLOORPLAN_ODB ?= $(dir $(ODB))2_floorplan.odb
SCAN_CHAINS   ?= build/flow/scan_chains.txt
BENCH_REPORT  ?= build/signoff/function/report.json
LATENCY_LOG   ?= build/latency/runs/test_workload,seed_1.log
TARGETS_TABLE ?= checks/targets/targets.toml
TARGETS_OUT    = build/checks/targets

.PHONY: check-targets

# A failed or timed-out OpenROAD run leaves the measurement without its end
# line, and the judge then fails every layout target.
check-targets:
	mkdir -p $(TARGETS_OUT)
	rm -f $(TARGETS_OUT)/layout.txt $(TARGETS_OUT)/layout.log $(TARGETS_OUT)/targets.txt
	TARGETS_ODB=$(ODB) TARGETS_FLOORPLAN_ODB=$(FLOORPLAN_ODB) TARGETS_LAYOUT=$(TARGETS_OUT)/layout.txt \
	  timeout 1800 openroad -no_init -no_splash -threads 4 -exit checks/targets/layout.tcl \
	  > $(TARGETS_OUT)/layout.log 2>&1 || echo "openroad exited with status $$?" >> $(TARGETS_OUT)/layout.log
	python3 checks/targets/judge.py --table $(TARGETS_TABLE) --odb $(ODB) --floorplan-odb $(FLOORPLAN_ODB) \
	  --layout $(TARGETS_OUT)/layout.txt --layout-log $(TARGETS_OUT)/layout.log \
	  --chains $(SCAN_CHAINS) --bench $(BENCH_REPORT) --latency "$(LATENCY_LOG)" --out $(TARGETS_OUT)/targets.txt
