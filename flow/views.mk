# HAND-OFF VIEWS
# Another database can stand in for the final one (VIEWS_ODB=...). Before
# routing, its SPEF and timing models rest on placement estimates.
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_DIR = build/views
VIEWS_CORNERS = slow typical fast
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gju_$(corner).spef)
VIEWS_LIB = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gju_$(corner).lib)
VIEWS_SDC = $(foreach mode,$(MODES),$(VIEWS_DIR)/gju_$(mode).sdc)
VIEWS_NETLIST = $(VIEWS_DIR)/gju.v $(VIEWS_DIR)/gju_supply.v

# The kit copies come from the pattern rule under KIT COPIES, at every corner.
VIEWS_SEQ = $(foreach process,SS TT FF,$(foreach vt,LVT RVT SLVT,$(FLOW_KIT)/asap7sc7p5t_SEQ_$(vt)_$(process)_nldm_220123.lib))
VIEWS_CONSTRAINTS = $(wildcard constraints/*.sdc) flow/views/load.tcl

.PHONY: views views-gds views-lef views-lib views-spef views-netlist views-sdc

views: views-gds views-lef views-netlist views-spef views-lib views-sdc

views-gds: $(VIEWS_DIR)/gju.gds
views-lef: $(VIEWS_DIR)/gju.lef
views-netlist: $(VIEWS_NETLIST)
views-spef: $(VIEWS_SPEF)
views-lib: $(VIEWS_LIB)
views-sdc: $(VIEWS_SDC)

# The views never start the flow. A missing input stops the rule.
$(VIEWS_ODB) $(VIEWS_GDS):
	@echo "FAIL: $@ is missing"
	@exit 1

# One openroad session with its log under logs/. The arguments are the
# script, the log name, any further environment and the files it writes
# (default the target). Those are removed first, so a failed session leaves
# no earlier view behind. Each session takes four threads, so a lock keeps
# them to one at a time under make -j.
views_session = echo "$(1) > $(VIEWS_DIR)/logs/$(2).log" && mkdir -p $(VIEWS_DIR)/logs && rm -f $(or $(4),$@) && \
  VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNERS="$(VIEWS_CORNERS)" $(3) \
  flock $(VIEWS_DIR)/logs/session.lock $(OPENROAD) $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 || \
  { tail -n 5 $(VIEWS_DIR)/logs/$(2).log; echo "FAIL: $(2), see $(VIEWS_DIR)/logs/$(2).log"; exit 1; }

# GDS
$(VIEWS_DIR)/gju.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# LEF ABSTRACT
$(VIEWS_DIR)/gju.lef: $(VIEWS_ODB) flow/views/abstract.tcl
	@$(call views_session,flow/views/abstract.tcl,lef)
	sed -i '1i # Written by flow/views/abstract.tcl from $(VIEWS_ODB)' $@

# NETLISTS
$(VIEWS_NETLIST) &: $(VIEWS_ODB) flow/views/netlist.tcl
	@$(call views_session,flow/views/netlist.tcl,netlist,,$(VIEWS_NETLIST))
	sed -i '1i // Written by flow/views/netlist.tcl from $(VIEWS_ODB)' $(VIEWS_NETLIST)

# PARASITICS
# One extraction serves every corner.
$(VIEWS_SPEF) &: $(VIEWS_ODB) $(VIEWS_SEQ) $(VIEWS_CONSTRAINTS) flow/views/parasitics.tcl flow/rc.tcl
	@$(call views_session,flow/views/parasitics.tcl,spef,VIEWS_CORNER=slow,$(VIEWS_SPEF))

# TIMING MODELS
$(VIEWS_DIR)/gju_%.lib: $(VIEWS_DIR)/gju_%.spef $(VIEWS_ODB) $(VIEWS_SEQ) $(VIEWS_CONSTRAINTS) \
  flow/views/timing_model.tcl flow/views/gju_func_model.sdc
	@$(call views_session,flow/views/timing_model.tcl,lib_$*,VIEWS_CORNER=$*)
	sed -i '0,/comment *: "";/s||comment : "Written by flow/views/timing_model.tcl from $(VIEWS_ODB)";|' $@

# CONSTRAINTS BY MODE
$(VIEWS_DIR)/gju_%.sdc: $(VIEWS_DIR)/gju_slow.spef $(VIEWS_ODB) $(VIEWS_SEQ) $(VIEWS_CONSTRAINTS) \
  flow/views/constraints.tcl
	@$(call views_session,flow/views/constraints.tcl,sdc_$*,VIEWS_CORNER=slow VIEWS_MODE=$*)
	sed -i '1i # Written by flow/views/constraints.tcl from $(VIEWS_ODB)' $@
