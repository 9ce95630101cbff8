# The BIST engine is started over APB and runs on clk at the functional
# period, so every clock, port and exception is that of functional operation.
source constraints/gju_func.sdc
