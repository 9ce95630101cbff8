include = ["signoff/gju.limits.toml", "signoff/gju.sources.toml"]
design = "design.json"
patience = 4

# The ECO stage writes its database as the flow variant eco (make eco), which
# -D variant=eco judges.
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/gju/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gju/$variant/6_final.odb"
gds = "build/flow/results/asap7/gju/$variant/6_final.gds"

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

# FUNCTIONAL SCAN PORT BUDGETS
# The scan ports keep the stream ports' budgets in the functional and MBIST
# modes (constraints/gju_func.sdc).
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.40]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location in the layout"

# NETLIST STRUCTURE
# The lockup latch where the scan chains cross from one clock to the other.
[[allow]]
what = "latch"
names = ["scan_lockup_3"]
reason = "lockup latch (DLLx1) between the two clock domains of one scan chain, placed by flow/scan_stitch.tcl"

# Record bits that no run can set (doc/interface.rst, result records): a run
# holds at most 1,024 probe rows, so the count needs 11 bits and the sum of
# 32-bit values 42; bits 254:240 are reserved and zero.
[[allow]]
what = "constant_output"
names = ["res_data[75]", "res_data[76]", "res_data[77]", "res_data[78]", "res_data[79]", "res_data[80]", "res_data[81]", "res_data[82]", "res_data[83]", "res_data[84]", "res_data[85]", "res_data[86]", "res_data[87]", "res_data[88]", "res_data[89]", "res_data[90]", "res_data[91]", "res_data[92]", "res_data[93]", "res_data[94]", "res_data[95]",
         "res_data[138]", "res_data[139]", "res_data[140]", "res_data[141]", "res_data[142]", "res_data[143]", "res_data[144]", "res_data[145]", "res_data[146]", "res_data[147]", "res_data[148]", "res_data[149]", "res_data[150]", "res_data[151]", "res_data[152]", "res_data[153]", "res_data[154]", "res_data[155]", "res_data[156]", "res_data[157]", "res_data[158]", "res_data[159]",
         "res_data[240]", "res_data[241]", "res_data[242]", "res_data[243]", "res_data[244]", "res_data[245]", "res_data[246]", "res_data[247]", "res_data[248]", "res_data[249]", "res_data[250]", "res_data[251]", "res_data[252]", "res_data[253]", "res_data[254]"]
reason = "count bits 31:11 and sum bits 63:42 of a record stay zero with at most 1,024 rows a run; bits 254:240 are reserved"

# APB inputs that the register map does not use (doc/interface.rst, APB and
# registers): byte address bits 1:0 are ignored, the request is raised in the
# setup phase, and bit 0 is the only writable register bit.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "word addresses only; the access starts in the setup phase without apb_penable; no register has a writable bit above bit 0"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "reset pins, asserted and released through two-flop synchronizers in their own domain"

# The shift mode only shifts the scan chains, and sign-off searches it for no
# crossing, so the reset bypass under test_mode needs no entry of its own.

# APB to core clock: a four-phase handshake (doc/control_and_test.rst). The
# request and acknowledge levels each cross through a two-flop gju_sync_cell;
# the command and the answer are held while they are sampled.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_regfile.acknowledge"]
reason = "request level from pclk into the core clock, acknowledge level back into pclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_wdata[0]"]
to = ["u_regfile.command_address", "u_regfile.command_write", "u_regfile.command_data"]
reason = "loaded on pclk when the request rises and held until the handshake has returned to zero; the core clock takes them only under the synchronized request (capture)"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.acknowledge_rdata", "u_regfile.acknowledge_error"]
to = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
reason = "loaded on the core clock before the acknowledge rises and held while it is high; pclk takes them only under the synchronized acknowledge (finish)"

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
