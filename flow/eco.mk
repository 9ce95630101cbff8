# TIMING ECO
# The routed base database is repaired against sign-off's parasitics at both
# corners (flow/eco.tcl) and written as the flow variant eco, whose final
# database and GDS then come from the flow's own finishing steps. Sign-off
# names each SPEF after its corner, SS and FF for the kit's libraries.
ECO_SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/SS.spef
ECO_SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/FF.spef
ORFS_ECO = $(ORFS_DRT) FLOW_VARIANT=eco

.PHONY: eco
eco:
	$(ORFS_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_ODB=$(abspath $(FLOW_RESULTS)/6_final.odb) \
	  ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) run
	$(ORFS_ECO) do-6_report do-gds
