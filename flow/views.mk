# HAND-OFF VIEWS
# The views come from the final database, the threshold-voltage ECO's.
# Another database can stand in (VIEWS_ODB=...). Before routing, its SPEF and
# timing models rest on placement estimates.
VIEWS_ODB ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FINAL_RESULTS)/6_final.gds
VIEWS_CHAINS ?= $(FLOW_WORK)/scan_chains.txt

# The rules name their inputs by absolute path, a name that no flow rule has,
# so that an out-of-date ECO stage is never started from here. With the
# relative names, the ECO stage's rule took over the check below and ran.
VIEWS_ODB_IN = $(abspath $(VIEWS_ODB))
VIEWS_GDS_IN = $(abspath $(VIEWS_GDS))
VIEWS_CHAINS_IN = $(abspath $(VIEWS_CHAINS))
VIEWS_DIR = build/views
VIEWS_CORNERS = slow typical fast
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gju_$(corner).spef)
VIEWS_LIB = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gju_$(corner).lib)
VIEWS_SDC = $(foreach mode,$(MODES),$(VIEWS_DIR)/gju_$(mode).sdc)
VIEWS_NETLIST = $(VIEWS_DIR)/gju.v $(VIEWS_DIR)/gju_supply.v
VIEWS_PINS = $(VIEWS_DIR)/gju_pins.csv $(VIEWS_DIR)/gju_pins.rst
STA = sta -no_init -no_splash -threads 4 -exit

# The kit ships no layout for either macro, so both stay empty cells in the
# GDS (GDS_ALLOW_EMPTY in flow/config.mk). Any other empty cell fails.
VIEWS_EMPTY_CELLS = fakeram_256x64 fakeregfile_128x64

# The kit copies come from the pattern rule under KIT COPIES, at every corner.
VIEWS_SEQ = $(foreach process,SS TT FF,$(foreach vt,LVT RVT SLVT,$(FLOW_KIT)/asap7sc7p5t_SEQ_$(vt)_$(process)_nldm_220123.lib))
VIEWS_CONSTRAINTS = $(wildcard constraints/*.sdc) flow/views/load.tcl flow/views/libraries.tcl

# Each mode's read-back takes one corner, so that every SPEF and SDC is read once.
VIEWS_READ_CORNER = func:slow shift:typical mbist:fast
views_corner_of = $(patsubst $(1):%,%,$(filter $(1):%,$(VIEWS_READ_CORNER)))

.PHONY: views views-gds views-lef views-lib views-spef views-netlist views-sdc views-pins views-scan views-check \
  views-read-abstract views-read-access views-read-supply

views: views-gds views-lef views-netlist views-spef views-lib views-sdc views-pins views-scan views-check

views-gds: $(VIEWS_DIR)/gju.gds
views-lef: $(VIEWS_DIR)/gju.lef
views-netlist: $(VIEWS_NETLIST)
views-spef: $(VIEWS_SPEF)
views-lib: $(VIEWS_LIB)
views-sdc: $(VIEWS_SDC)
views-pins: $(VIEWS_PINS)
views-scan: $(VIEWS_DIR)/gju_scan.def
views-check: views-read-abstract views-read-access views-read-supply $(foreach mode,$(MODES),views-read-$(mode)) \
  $(foreach corner,$(VIEWS_CORNERS),views-model-$(corner))

# The views never start the flow. A missing input stops the rule.
$(VIEWS_ODB_IN) $(VIEWS_GDS_IN) $(VIEWS_CHAINS_IN):
	@echo "FAIL: $@ is missing"
	@exit 1

# One session with its log under logs/. The arguments are the script, the log
# name, any further environment, the files it writes (default the target) and
# the tool (default openroad). Those files are removed first, so a failed
# session leaves no earlier view behind. Each session takes four threads, so a
# lock keeps them to one at a time under make -j.
views_session = echo "$(1) > $(VIEWS_DIR)/logs/$(2).log" && mkdir -p $(VIEWS_DIR)/logs && rm -f $(or $(4),$@) && \
  VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNERS="$(VIEWS_CORNERS)" $(3) \
  flock $(VIEWS_DIR)/logs/session.lock $(or $(5),$(OPENROAD)) $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 || \
  { tail -n 5 $(VIEWS_DIR)/logs/$(2).log; echo "FAIL: $(2), see $(VIEWS_DIR)/logs/$(2).log"; exit 1; }

# GDS
$(VIEWS_DIR)/gju.gds: $(VIEWS_GDS_IN) flow/views/check_gds.py
	mkdir -p $(@D)/logs
	cp $< $@
	klayout -zz -r flow/views/check_gds.py -rd gds=$@ -rd empty="$(VIEWS_EMPTY_CELLS)" \
	  | tee $(VIEWS_DIR)/logs/gds_check.log; \
	  grep -q "GDS CHECK PASS" $(VIEWS_DIR)/logs/gds_check.log || { rm -f $@; exit 1; }

# PIN TABLE
$(VIEWS_PINS) &: $(VIEWS_ODB_IN) flow/views/pin_table.tcl
	@$(call views_session,flow/views/pin_table.tcl,pins,,$(VIEWS_PINS))

# LEF ABSTRACT
$(VIEWS_DIR)/gju.lef: $(VIEWS_ODB_IN) $(VIEWS_DIR)/gju_pins.csv flow/views/abstract.tcl flow/views/check_lef.py
	@$(call views_session,flow/views/abstract.tcl,lef)
	sed -i '1i # Written by flow/views/abstract.tcl from $(VIEWS_ODB)' $@
	python3 flow/views/check_lef.py $@ $(VIEWS_DIR)/gju_pins.csv | tee $(VIEWS_DIR)/logs/lef_check.log; \
	  grep -q "LEF CHECK PASS" $(VIEWS_DIR)/logs/lef_check.log || { rm -f $@; exit 1; }

# NETLISTS
$(VIEWS_NETLIST) &: $(VIEWS_ODB_IN) flow/views/netlist.tcl
	@$(call views_session,flow/views/netlist.tcl,netlist,,$(VIEWS_NETLIST))
	sed -i '1i // Written by flow/views/netlist.tcl from $(VIEWS_ODB)' $(VIEWS_NETLIST)

# PARASITICS
# One extraction serves every corner.
$(VIEWS_SPEF) &: $(VIEWS_ODB_IN) $(VIEWS_SEQ) $(VIEWS_CONSTRAINTS) flow/views/parasitics.tcl flow/rc.tcl
	@$(call views_session,flow/views/parasitics.tcl,spef,VIEWS_CORNER=slow,$(VIEWS_SPEF))

# TIMING MODELS
$(VIEWS_DIR)/gju_%.lib: $(VIEWS_DIR)/gju_%.spef $(VIEWS_ODB_IN) $(VIEWS_SEQ) $(VIEWS_CONSTRAINTS) \
  flow/views/timing_model.tcl flow/views/gju_func_model.sdc
	@$(call views_session,flow/views/timing_model.tcl,lib_$*,VIEWS_CORNER=$*)
	sed -i '0,/comment *: "";/s||comment : "Written by flow/views/timing_model.tcl from $(VIEWS_ODB)";|' $@

# CONSTRAINTS BY MODE
$(VIEWS_DIR)/gju_%.sdc: $(VIEWS_DIR)/gju_slow.spef $(VIEWS_ODB_IN) $(VIEWS_SEQ) $(VIEWS_CONSTRAINTS) \
  flow/views/constraints.tcl
	@$(call views_session,flow/views/constraints.tcl,sdc_$*,VIEWS_CORNER=slow VIEWS_MODE=$*)
	sed -i '1i # Written by flow/views/constraints.tcl from $(VIEWS_ODB)' $@

# SCAN CHAINS
$(VIEWS_DIR)/gju_scan.def: $(VIEWS_ODB_IN) $(VIEWS_CHAINS_IN) flow/views/scan_def.tcl
	@$(call views_session,flow/views/scan_def.tcl,scan,VIEWS_CHAINS=$(VIEWS_CHAINS),$@ $(VIEWS_DIR)/logs/gju_full.def)
	sed -i '1i # Written by flow/views/scan_def.tcl from $(VIEWS_ODB) and $(VIEWS_CHAINS)' $@

# READ-BACK
# The abstract and the timing models are read by openroad, the scan chains as
# part of a full DEF, the abstract again by the router's pin access in a top of
# one block, the netlist with supplies against the kit's LEF, and the netlist
# with each SPEF and SDC by sta. A view that does not load fails the
# target, and so does a warning from sta.
views-read-abstract: $(VIEWS_DIR)/gju.lef $(VIEWS_LIB) $(VIEWS_DIR)/gju_scan.def $(VIEWS_DIR)/gju_pins.csv \
  flow/views/readback.tcl
	@$(call views_session,flow/views/readback.tcl,readback,,$(VIEWS_DIR)/logs/gju_full_scan.def)
	@grep "^Views:" $(VIEWS_DIR)/logs/readback.log

views-read-access: $(VIEWS_DIR)/gju.lef flow/views/pin_access.tcl
	@$(call views_session,flow/views/pin_access.tcl,pin_access,,$(VIEWS_DIR)/logs/pin_access.log)
	@grep "^Views:" $(VIEWS_DIR)/logs/pin_access.log

views-read-supply: $(VIEWS_DIR)/gju_supply.v flow/views/readback_supply.tcl
	@$(call views_session,flow/views/readback_supply.tcl,readback_supply,,$(VIEWS_DIR)/logs/readback_supply.log)
	@grep "^Views:" $(VIEWS_DIR)/logs/readback_supply.log

views-read-%: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_DIR)/gju_%.sdc $(VIEWS_SEQ) flow/views/readback_sta.tcl
	@$(call views_session,flow/views/readback_sta.tcl,readback_$*,VIEWS_MODE=$* VIEWS_CORNER=$(call views_corner_of,$*),$(VIEWS_DIR)/logs/readback_$*.log,$(STA))
	@! grep "^Warning" $(VIEWS_DIR)/logs/readback_$*.log || { echo "FAIL: readback_$*, warnings above"; exit 1; }
	@grep "^Views:" $(VIEWS_DIR)/logs/readback_$*.log

# Model against flat timing at one corner, both with the same constraints.
views-model-%: $(VIEWS_NETLIST) $(VIEWS_DIR)/gju_%.spef $(VIEWS_DIR)/gju_%.lib $(VIEWS_SEQ) flow/views/compare.tcl
	@$(call views_session,flow/views/compare.tcl,compare_flat_$*,VIEWS_SIDE=flat VIEWS_CORNER=$*,$(VIEWS_DIR)/logs/compare_flat_$*.txt,$(STA))
	@$(call views_session,flow/views/compare.tcl,compare_model_$*,VIEWS_SIDE=model VIEWS_CORNER=$*,$(VIEWS_DIR)/gju_model_check_$*.csv,$(STA))
	@column -t -s, $(VIEWS_DIR)/gju_model_check_$*.csv
