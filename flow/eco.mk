# TIMING ECO
# The routed base database is repaired against sign-off's parasitics at both
# corners (flow/eco.tcl) and written as the flow variant eco, whose final
# database and GDS then come from the flow's own finishing steps. The
# parasitics come from a sign-off run of the parasitics check alone on the base
# database, which names each SPEF after its corner, SS and FF for the kit's
# libraries. Other SPEF files can stand in (ECO_SPEF_SLOW=..., ECO_SPEF_FAST=...).
ECO_RESULTS    = $(FLOW_WORK)/results/asap7/gju/eco
ECO_SPEF_OUT   = build/signoff/eco-parasitics
ECO_SPEF_SLOW ?= $(ECO_SPEF_OUT)/parasitics/SS.spef
ECO_SPEF_FAST ?= $(ECO_SPEF_OUT)/parasitics/FF.spef
ORFS_ECO = $(ORFS_DRT) FLOW_VARIANT=eco

.PHONY: eco

# The GDS is order-only: the flow's finishing step merges it again on every
# call, which left the base database unchanged but made this extraction, and
# with it the whole ECO stage, run again.
$(ECO_SPEF_OUT)/parasitics/SS.spef $(ECO_SPEF_OUT)/parasitics/FF.spef &: \
  $(FLOW_RESULTS)/6_final.odb | $(FLOW_RESULTS)/6_final.gds
	signoff run signoff/gju.toml --only parasitics --out $(ECO_SPEF_OUT) -j 8
	@for spef in $(ECO_SPEF_OUT)/parasitics/SS.spef $(ECO_SPEF_OUT)/parasitics/FF.spef; do \
	  [ -s $$spef ] || { echo "ECO: sign-off wrote no $$spef"; exit 1; }; \
	done

# The stage runs again when the base database, the script or the parasitics
# change. A run that leaves routing violations writes 6_1_fill-failed.odb and
# fails.
# Clock leaves over the slew limit are split first (flow/eco_clock.tcl), in a
# session of its own, so that the repair's session starts from a database
# whose new nets are only unrouted.
ECO_INPUTS = ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST))
$(ECO_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb flow/eco_load.tcl flow/eco_clock.tcl flow/eco.tcl \
  $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
	$(ORFS_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=6_eco_clock \
	  ECO_ODB=$(abspath $(FLOW_RESULTS)/6_final.odb) $(ECO_INPUTS) run
	$(ORFS_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_ODB=$(abspath $(ECO_RESULTS)/6_0_clock.odb) $(ECO_INPUTS) run
	$(ORFS_ECO) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) do-gds

# The base database comes first, at its own stages' thread counts.
eco: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds
