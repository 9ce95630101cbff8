FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp

FLOW_WORK    = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/gju/base
MODES        = func shift mbist

# A fresh checkout dates every file anew. Inputs whose content is unchanged get
# back their earlier dates, so that only stages whose inputs changed run again.
RESTORED := $(shell python3 scripts/restore_mtimes.py build/input_dates.json)

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Runs repeat exactly only at a fixed thread count: 4 up to placement, 8 from
# the clock tree on.
ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  DONT_USE_CELLS="$(DONT_USE)" $(FLOW_ARGS)
ORFS = $(ORFS_BASE) NUM_CORES=4
ORFS_LAYOUT = $(ORFS_BASE) NUM_CORES=8
# Routing runs alone on the machine. Global routing and its repair run at 12
# threads. Detailed routing and finishing run at 14 under jemalloc
# (flow/openroad_route.sh), which hands back the memory that the C library's
# allocator kept from each batch of router work (runs/route-third.rst).
ORFS_ROUTE = $(ORFS_BASE) NUM_CORES=12
ORFS_DRT = $(ORFS_BASE) NUM_CORES=14 OPENROAD_EXE=$(CURDIR)/flow/openroad_route.sh
OPENROAD = openroad -no_init -no_splash -threads 4 -exit

# KIT COPIES
# The ICG clock arcs carry a when condition that stops every clock edge in
# OpenSTA once the test enable is tied high. Report sessions read copies of the
# sequential libraries without it.
export FLOW_KIT = $(FLOW_WORK)/kit
KIT_SEQ = $(foreach vt,LVT RVT SLVT,$(FLOW_KIT)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(FLOW_KIT)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

.PHONY: synth synth-units floorplan place place-reports cts grt route finish picture tree-reports clock-report power-sources ci-flow check-floorplan clean-flow

# SYNTHESIS
synth:
	$(ORFS) synth

# Cells per unit come from a separate hierarchical run, which keeps every
# module. The flat run stays the one that the flow uses.
synth-units:
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	python3 flow/synth_units.py $(FLOW_WORK)/reports/asap7/gju/units/synth_stat.txt

# FLOORPLAN AND PLACEMENT
floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory place-reports

place-reports: $(KIT_SEQ)
	mkdir -p $(FLOW_WORK)/place
	for mode in $(MODES); do \
	  FLOW_MODE=$$mode FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_OUT=$(FLOW_WORK)/place \
	    $(OPENROAD) flow/report_timing.tcl > $(FLOW_WORK)/place/timing_$$mode.log 2>&1 || exit 1; \
	  tail -n 1 $(FLOW_WORK)/place/timing_$$mode.log; \
	done
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb \
	  $(OPENROAD) flow/report_density.tcl | tee $(FLOW_WORK)/place/density.log
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_BOXES=$(FLOW_WORK)/place/boxes.txt \
	  $(OPENROAD) flow/picture_boxes.tcl > $(FLOW_WORK)/place/boxes.log
	klayout -zz -r flow/picture.py -rd boxes=$(FLOW_WORK)/place/boxes.txt -rd png=$(FLOW_WORK)/place/gju_place.png

# CLOCK TREE, ROUTING AND GDS
# Each target first brings the stages before it up to date at their own
# thread count.
cts:
	$(ORFS) place
	$(ORFS_LAYOUT) cts

# Global routing with its repair, alone, so that detailed routing can start
# from a kept database.
grt: cts
	$(ORFS_ROUTE) grt

# Detailed routing runs its first call for a fixed number of iterations
# (DETAILED_ROUTE_END_ITERATION in flow/config.mk), then, if violations are
# left, repairs in bounds of ROUTE_PASSES router iterations,
# each of which writes a database, so that a stopped run loses one bound at
# most (flow/route_bounds.sh, runs/route-time.rst).
ROUTE_PASSES ?= 16
ROUTE_BOUNDS ?= 4
route: grt
	$(ORFS_DRT) $(FLOW_RESULTS)/5_2_route.odb
	sh flow/route_bounds.sh $(FLOW_WORK)/results/asap7/gju $(FLOW_WORK)/logs/asap7/gju \
	  $(FLOW_WORK)/objects/asap7/gju $(ROUTE_PASSES) $(ROUTE_BOUNDS) $(ORFS_DRT)
	$(ORFS_DRT) route

finish: route
	$(ORFS_DRT) finish

# Layout picture of the final block, from its GDS and database.
PICTURE_RESULTS ?= $(FLOW_RESULTS)
picture: $(PICTURE_RESULTS)/6_final.gds $(PICTURE_RESULTS)/6_final.odb
	mkdir -p $(FLOW_WORK)/final
	FLOW_ODB=$(PICTURE_RESULTS)/6_final.odb FLOW_BOXES=$(FLOW_WORK)/final/boxes.txt \
	  $(OPENROAD) flow/picture_boxes.tcl > $(FLOW_WORK)/final/boxes.log
	klayout -zz -r flow/picture_final.py -rd gds=$(PICTURE_RESULTS)/6_final.gds \
	  -rd boxes=$(FLOW_WORK)/final/boxes.txt -rd png=$(FLOW_WORK)/final/gju_final.png

# IR drop feed points for sign-off, where the chip's M8 straps cross the M7
# straps. The output is committed; run this again when the grid changes.
power-sources:
	FLOW_ODB=$(FLOW_RESULTS)/2_floorplan.odb FLOW_SOURCES=signoff/gju.sources.toml \
	  $(OPENROAD) scripts/power_sources.tcl

# Timing of a database after the tree at the slow corner, with global-route
# parasitics where the database is routed globally.
TREE_ODB = $(FLOW_RESULTS)/5_1_grt.odb
tree-reports: $(KIT_SEQ)
	mkdir -p $(FLOW_WORK)/tree
	for mode in $(MODES); do \
	  FLOW_MODE=$$mode FLOW_TREE=1 FLOW_GLOBAL_ROUTE=1 FLOW_ODB=$(TREE_ODB) FLOW_OUT=$(FLOW_WORK)/tree \
	    $(OPENROAD) flow/report_timing.tcl > $(FLOW_WORK)/tree/timing_$$mode.log 2>&1 || exit 1; \
	  tail -n 1 $(FLOW_WORK)/tree/timing_$$mode.log; \
	done

# Insertion delay and skew by floorplan region, and the SRAM clock lead.
CLOCK_ODB = $(FLOW_RESULTS)/4_1_cts.odb
clock-report: $(KIT_SEQ)
	mkdir -p $(FLOW_WORK)/clock
	FLOW_MODE=func FLOW_TREE=1 FLOW_ODB=$(CLOCK_ODB) FLOW_OUT=$(FLOW_WORK)/clock \
	  $(OPENROAD) flow/clock_report.tcl > $(FLOW_WORK)/clock/clock_report.log 2>&1
	cat $(FLOW_WORK)/clock/clock_report.txt

# CHECKS
# ci-flow runs through global placement, then holds every mode's constraints,
# the macros and the supply to OpenROAD's own reports.
ci-flow: floorplan $(KIT_SEQ)
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	rm -rf $(FLOW_WORK)/ci
	mkdir -p $(FLOW_WORK)/ci
	for mode in $(MODES); do \
	  FLOW_MODE=$$mode FLOW_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_OUT=$(FLOW_WORK)/ci \
	    $(OPENROAD) flow/ci_reports.tcl > $(FLOW_WORK)/ci/$$mode.log 2>&1 || exit 1; \
	done
	python3 flow/ci_verdict.py $(FLOW_WORK)/ci $(MODES)

check-floorplan:
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects \
	  $(FLOW_WORK)/ci $(FLOW_WORK)/place

# CONTINUOUS INTEGRATION STEPS
# .ci/run calls these one by one, with ci-flow in the background.
RTL_FILES = $(shell python3 flow/design_files.py design.json)

.PHONY: ci-function unit merge-model xcheck latency ci-early ci-check-floorplan

ci-function:
	signoff run signoff/gju.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8

unit:
	sh tb/unit/run.sh

# Level-B and merge-tree schedule at both lane counts, with its random workloads.
merge-model:
	python3 model/level_b_schedule.py --workloads 500

xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/xcheck.vvp -s gju_xcheck_tb tb/gju_xcheck_tb.sv \
	  models/fakeram_256x64.v models/fakeregfile_128x64.v $(RTL_FILES)
	vvp -n build/xcheck/xcheck.vvp | tee build/xcheck/xcheck.log
	grep -q "XCHECK PASS" build/xcheck/xcheck.log

# Latency from level-B read address to the result port, from the bench built
# with its design probes.
latency:
	sh scripts/latency_bench.sh build/latency

ci-early:
	signoff run signoff/gju.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early -j 8

ci-check-floorplan:
	FLOW_GLOBAL=1 FLOW_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(OPENROAD) scripts/check_floorplan.tcl

# PROJECT CHECKS
# The final database is the threshold-voltage ECO's (flow/vt.mk), on top of
# the ECO stage's (flow/eco.mk), on top of the routed base database.
FINAL_VARIANT = vt
FINAL_RESULTS = $(FLOW_WORK)/results/asap7/gju/$(FINAL_VARIANT)
include checks/targets.mk
include checks/gatesim.mk
include checks/bist.mk
include checks/proofs.mk
include checks/lanes.mk
include flow/views.mk
include flow/eco.mk
include flow/vt.mk

# SIGN-OFF
# Rebuilds every result that is out of date, then runs the sign-off command on
# the final database in every mode and, beside it, the project's own checks one
# after another, each logged to build/signoff-steps. check-targets reads the
# sign-off report, so it comes last. Every step runs even after a failure, and
# the target fails if any step did. Each step's start and end go to the console
# in UTC.
# SIGNOFF_FLAGS passes further options to the sign-off command, for example
# --record to write the run's figures to runs/signoff.csv.
SIGNOFF_OUT = build/signoff/gju
SIGNOFF_STEPS = build/signoff-steps
SIGNOFF_FLAGS ?=
FINAL_CHECKS = ODB=$(FINAL_RESULTS)/6_final.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
  NETLIST=$(FINAL_RESULTS)/6_final.v VIEWS_ODB=$(FINAL_RESULTS)/6_final.odb VIEWS_GDS=$(FINAL_RESULTS)/6_final.gds
.PHONY: signoff
signoff: vt latency
	@rm -rf $(SIGNOFF_STEPS); mkdir -p $(SIGNOFF_STEPS); failed=0; \
	step() { \
	  name=$$1; shift; date -u +"make signoff: $$name from %T"; \
	  "$$@" > $(SIGNOFF_STEPS)/$$name.log 2>&1; status=$$?; \
	  date -u +"make signoff: $$name to %T, exit status $$status"; return $$status; \
	}; \
	( checks=0; \
	  step scan-shift $(MAKE) --no-print-directory scan-shift $(FINAL_CHECKS) || checks=1; \
	  step bist-netlist $(MAKE) --no-print-directory -j 2 bist-netlist $(FINAL_CHECKS) || checks=1; \
	  step xcheck $(MAKE) --no-print-directory xcheck || checks=1; \
	  step bist-rtl $(MAKE) --no-print-directory -j 3 bist-rtl || checks=1; \
	  step views $(MAKE) --no-print-directory views $(FINAL_CHECKS) || checks=1; \
	  exit $$checks ) & beside=$$!; \
	date -u +"make signoff: sign-off command from %T"; \
	signoff run signoff/gju.toml -D variant=$(FINAL_VARIANT) --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS) || failed=1; \
	date -u +"make signoff: sign-off command to %T"; \
	wait $$beside || failed=1; \
	step check-targets $(MAKE) --no-print-directory check-targets $(FINAL_CHECKS) \
	  BENCH_REPORT=$(SIGNOFF_OUT)/report.json || failed=1; \
	for log in scan-shift bist-netlist xcheck bist-rtl views check-targets; do \
	  echo "== $$log"; grep -E "(PASS|FAIL)" $(SIGNOFF_STEPS)/$$log.log | tail -n 3; \
	done; \
	if [ $$failed -ne 0 ]; then echo "make signoff: a step failed"; fi; \
	exit $$failed
