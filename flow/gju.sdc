source constraints/gju_func.sdc

# The flow leaves the test controls free. Held constant, the scan enable and
# test-mode nets are skipped by repair, so their fanout trees would never be
# built, and shift paths would get no hold repair.
unset_case_analysis [get_ports {test_mode scan_en}]
