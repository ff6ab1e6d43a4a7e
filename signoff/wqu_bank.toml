# Cursor bank partition, revision a0
include = "signoff/wqu_bank.limits.toml"
design = "designs/wqu_bank.json"

[files]
synth = "build/wqu_bank/1_synth.v"
odb = "build/wqu_bank/6_final.odb"
gds = "build/wqu_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wqu_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqu_bank/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Simulated only, by the top-level testbench around this partition
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

# Simulated only, by the top-level testbench around this partition
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Simulated only, by the top-level testbench around this partition
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[allow]]
what = "unread_input"
names = ["req0_data[2]", "req0_data[3]", "req1_data[2]", "req1_data[3]"]
reason = "request bits 3:2 are the queue's low bits, which pick the bank (queue q is served by bank q[1:0]), so every request that reaches a bank carries that bank's own number there"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after global placement"

# Port budgets of the partition, derived in the design plan (Budgets) from the
# top's flop-to-flop paths. Every port is driven and loaded as at the top.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "req*_valid"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "req*_data*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "req*_ready"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "rsp*_valid"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rsp*_data*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rsp*_ready"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "fill_req_ready"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "fill_wr_*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "cfg_req_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_req_ready"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "cfg_rsp_*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "init_done"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]
