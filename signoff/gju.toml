include = "signoff/gju.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/gju/base/1_synth.v"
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
