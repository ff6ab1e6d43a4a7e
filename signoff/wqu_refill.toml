# Descriptor refill partition, shared by revisions a0 and b0
include = "signoff/wqu_refill.limits.toml"
design = "designs/wqu_refill.json"

[files]
synth = "build/wqu_refill/1_synth.v"
odb = "build/wqu_refill/6_final.odb"
gds = "build/wqu_refill/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wqu_refill/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqu_refill/shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "reads are single aligned 32-byte beats, so the burst fields and the low address bits are fixed by the AXI interface; the top drives its own ports with the same constants"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]", "cfg_req_wdata"]
reason = "every read is one beat, so RLAST carries nothing; RRESP 0 and 1 are both a good line, so only bit 1 is read; the refill's registers are read-only counters, so the ring's write data goes unread"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after global placement"

# Port budgets of the partition, derived in the design plan (Budgets) from the
# top's flop-to-flop paths. The AXI ports go straight to the top's pins.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "axi_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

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
name = "fill_req*_valid"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "fill_req*_data*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "fill_req*_ready"
output_ns = [0.0, 0.5]
load_ff = 35.0

# The outputs that cross the south channel take the top's load (constraints,
# load.sdc)
[[timing.port]]
name = "fill_wr_data*"
load_ff = 35.0

[[timing.port]]
name = "fill_wr_queue*"
load_ff = 35.0

[[timing.port]]
name = "fill_wr_valid*"
load_ff = 35.0

[[timing.port]]
name = "fill_wr_status*"
load_ff = 35.0

[[timing.port]]
name = "fill_wr_credit*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "init_done"
output_ns = [0.0, 0.55]
load_ff = 35.0

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]
