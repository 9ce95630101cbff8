# THRESHOLD-VOLTAGE ECO
# The ECO stage's routed database (flow/eco.mk) is timed against sign-off's
# parasitics of that database, and the logic cells on setup paths within the
# margin are swapped to their SLVT twins (flow/vt_swap.tcl). No cell moves and
# no wire changes, so the stage routes nothing; its database is written as the
# flow variant vt, and the flow's finishing steps give its final database,
# netlist, parasitics and GDS.
VT_RESULTS    = $(FLOW_WORK)/results/asap7/gju/vt
VT_SPEF_OUT   = build/signoff/vt-parasitics
ORFS_VT = $(ORFS_DRT) FLOW_VARIANT=vt

.PHONY: vt

# Sign-off's parasitics of the ECO database, one SPEF a corner.
$(VT_SPEF_OUT)/parasitics/SS.spef $(VT_SPEF_OUT)/parasitics/FF.spef &: \
  $(ECO_RESULTS)/6_final.odb | $(ECO_RESULTS)/6_final.gds
	signoff run signoff/gju.toml -D variant=eco --only parasitics --out $(VT_SPEF_OUT) -j 8
	@for spef in $(VT_SPEF_OUT)/parasitics/SS.spef $(VT_SPEF_OUT)/parasitics/FF.spef; do \
	  [ -s $$spef ] || { echo "VT: sign-off wrote no $$spef"; exit 1; }; \
	done

VT_INPUTS = ECO_SPEF_SLOW=$(abspath $(VT_SPEF_OUT)/parasitics/SS.spef) \
  ECO_SPEF_FAST=$(abspath $(VT_SPEF_OUT)/parasitics/FF.spef)
$(VT_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.odb flow/vt_swap.tcl \
  $(VT_SPEF_OUT)/parasitics/SS.spef $(VT_SPEF_OUT)/parasitics/FF.spef
	$(ORFS_VT) RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=6_vt \
	  ECO_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) $(VT_INPUTS) run
	$(ORFS_VT) do-6_report

$(VT_RESULTS)/6_final.gds: $(VT_RESULTS)/6_final.odb
	$(ORFS_VT) do-gds

vt: eco
	$(MAKE) --no-print-directory $(VT_RESULTS)/6_final.gds
