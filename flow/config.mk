export DESIGN_NAME     = gju
export DESIGN_NICKNAME = gju
export PLATFORM        = asap7

PROJECT_FLOW = flow
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7

# SOURCES
# The RTL list belongs to design.json. A run on another netlist source passes
# VERILOG_FILES on the command line.
export VERILOG_FILES ?= $(shell python3 $(PROJECT_FLOW)/design_files.py design.json)
export SDC_FILE       = $(PROJECT_FLOW)/gju.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
MACRO_MASTERS = fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(KIT_PLATFORM)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(KIT_PLATFORM)/lib/NLDM/$(m).lib)

# CORNERS
# Synthesis maps at the slow corner. Placement and repair see both corners; the
# macros have one typical view, which stands in at both.
export CORNER  = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. DFFHQx4 has no scan
# twin, and the platform resets DONT_USE_CELLS, so the root Makefile adds it on
# the command line.
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export SYNTH_CANONICALIZE_TCL = $(PROJECT_FLOW)/synth_bind.tcl

# REPORTS
# The flow's own metrics take about eight minutes a stage at this size, and the
# project's reports cover what is needed.
export SKIP_REPORT_METRICS = 1

# PARASITICS
export LAYER_PARASITICS_FILE = $(PROJECT_FLOW)/rc.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL  = $(PROJECT_FLOW)/floorplan.tcl
export FOOTPRINT_TCL      = $(PROJECT_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# MACRO PLACEMENT
# The macro placer still reads a halo, although it finds every macro fixed.
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# POWER GRID
export PDN_TCL = $(PROJECT_FLOW)/pdn.tcl

# PLACEMENT
# The rows south of the run-store macros came out at 63 to 67% after the tree
# and repairs at 0.60, and held most of the detailed router's violations
# (runs/route-fourth.rst). At 0.55 they still reached 61% after the tree.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_FLOW)/place.tcl
export POST_RESIZE_TCL        = $(PROJECT_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_FLOW)/place.tcl

# SCAN AND CLOCK TREE
# Before the tree, the scan chains are stitched and the SRAM clock pins held
# off it; after it, the SRAM pins go back on the tree, the SDC is read again,
# and timing is repaired at both corners (flow/cts_post.tcl).
export PROJECT_FLOW
export PROJECT_SDC        = $(PROJECT_FLOW)/gju.sdc
export SCAN_CHAINS_FILE   = $(WORK_HOME)/scan_chains.txt
export PRE_CTS_TCL        = $(PROJECT_FLOW)/cts_pre.tcl
export POST_CTS_TCL       = $(PROJECT_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST       = BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 5
# Repairs see estimated parasitics. The extracted ones of the first routing
# put 606 pins over the 320 ps slew limit at SS, worst 427 ps, so the repairs
# aim a fifth below the limits (runs/route-fourth.rst).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ROUTING AND FINISHING
# Timing is repaired again with global-route parasitics, which put the third
# tree's setup slack at -166 ps against -17 ps from placement estimates. With
# the worst fifth of the failing endpoints in scope, the pass reached -46 ps
# in about 330 moves and then spent 850 more on total slack alone, over half
# an hour, without moving the worst path. The pass therefore repairs the
# worst endpoint only and skips the last gasp, to bound its run time.
export TNS_END_PERCENT = 0
export SKIP_LAST_GASP  = 1
# Layer capacities for the global router (runs/route-fourth.rst).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/grt_pre.tcl
# Detailed routing runs under jemalloc (flow/openroad_route.sh). Its first
# call runs the router's own schedule for 16 iterations (the end iteration
# counts from 0) and writes the routed database; later bounds take it up
# (flow/route_bounds.sh). A first pass took 32 minutes at six threads on the
# seventh run's grid and clock rules, against 1 h 46 min at 14 threads on the
# fourth run, so one call can afford the schedule's cheap early repairs,
# which a resumed bound would start again (runs/route-time.rst).
export DETAILED_ROUTE_END_ITERATION = 15
# The kit's technology LEF has no antenna rules, so the repair after
# detailed routing, which routes again each round, has nothing to act on.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Neither SRAM macro has a layout in the kit.
export GDS_ALLOW_EMPTY = fake.*

# The flow does not list hook scripts as prerequisites of their stages.
FLOW_RESULTS = $(WORK_HOME)/results/asap7/gju/$(or $(FLOW_VARIANT),base)
$(FLOW_RESULTS)/2_1_floorplan.odb: $(PROJECT_FLOW)/floorplan.tcl $(PROJECT_FLOW)/pins.tcl \
  $(PROJECT_FLOW)/scan_swap.tcl $(PROJECT_FLOW)/rc.tcl $(PROJECT_FLOW)/gju.sdc $(wildcard constraints/*.sdc)
$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(PROJECT_FLOW)/macros.tcl
$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(PROJECT_FLOW)/pdn.tcl
$(FLOW_RESULTS)/3_3_place_gp.odb: $(PROJECT_FLOW)/place.tcl
$(FLOW_RESULTS)/5_1_grt.odb: $(PROJECT_FLOW)/grt_pre.tcl
$(FLOW_RESULTS)/4_1_cts.odb: $(PROJECT_FLOW)/cts_pre.tcl $(PROJECT_FLOW)/cts_post.tcl $(PROJECT_FLOW)/scan_stitch.tcl
$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil: $(PROJECT_FLOW)/synth_bind.tcl $(PROJECT_FLOW)/gju_icg_asap7.v
