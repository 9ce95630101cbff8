# WIRE PARASITICS
# Layer values are the platform's. Clock nets route on M4 and up, so their
# estimate uses M5 rather than the platform's single clock value, which is
# close to M2 and overstates clock wire resistance more than twofold.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
