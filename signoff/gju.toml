include = ["signoff/gju.limits.toml", "signoff/gju.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/gju/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gju/base/6_final.odb"
gds = "build/flow/results/asap7/gju/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gju_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gju_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gju_mbist.sdc"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SHIFT-MODE PORT BUDGETS
# The functional interfaces keep their functional budgets against the 10 ns shift clock.
[[timing.port]]
name = ["probe_*", "res_ready"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dim_*"
modes = ["shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["res_*", "probe_ready", "dim_ready"]
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location in the layout"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "reset pins, asserted and released through two-flop synchronizers in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

# BIST FAULT BENCH
# The faulty macro models replace the good ones, and +faulty_macro picks the faulty instances by the end of their name.
[[extra_bench]]
top = "gju_bist_fault_tb"
files = ["models/faulty/fakeram_256x64.v", "models/faulty/fakeregfile_128x64.v", "tb/gju_bist_fault_tb.sv"]

[extra_bench.plusargs]
level_a = "+faulty_macro=g_ram_a[5].u_ram.u_macro"
level_b = "+faulty_macro=g_ram_b[6].u_ram.u_macro"
staging = "+faulty_macro=g_stage[1].u_ram.u_macro"
every_macro = "+faulty_macro=u_ram.u_macro"
no_fault = ""
