# ROUTER MEMORY PROBE, STEP 2: THE FIRST PASS OF DETAILED ROUTING
# Input: PROBE_OUT holding grt.odb from step 1. Nothing is written but the
# router's log; the pass is stopped by hand once its memory is read.
read_db $::env(PROBE_OUT)/grt.odb
detailed_route -droute_end_iter 1 -verbose 1 -output_drc $::env(PROBE_OUT)/drc.rpt
