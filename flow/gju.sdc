# The flow times the functional constraints, with hold between the two
# clocks kept, as the shift mode needs (constraints/gju_crossings.sdc).
set ::gju_crossing_hold 1
source constraints/gju_func.sdc

# The flow leaves the test controls free. Held constant, the scan enable and
# test-mode nets are skipped by repair, so their fanout trees would never be
# built, and shift paths would get no hold repair.
unset_case_analysis [get_ports {test_mode scan_en}]
